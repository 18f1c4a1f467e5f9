# TM2.bR asks 5 um between TopMetal2 lines where one is over 5 um wide and the run is over 50 um.
# The kit's deck measures TopMetal2 against its own sized copy, and KLayout 0.30.8 reports no
# separation between a layer and a copy that overlaps it, so the rule finds nothing here. This
# measures the space between all TopMetal2 edges and keeps the pairs that touch a wide line.
source($input, $topcell)
report("top metal spacing", $report)
deep
top_metal2 = polygons(134, 0)
wide = top_metal2.sized(-2.5.um).sized(2.5.um)
pairs = top_metal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
pairs.polygons(1.dbu).interacting(wide).output("TM2.bR", "Min. space 5.0 um beside a TopMetal2 line over 5.0 um wide, on a run of over 50.0 um")
