# The stock repair strings dozens of rebuffer cells on a side path and then fails on it. The
# chains of the smallest buffer are taken out again, and setup is repaired by sizing alone.
set chains {}
foreach inst [get_cells -quiet rebuffer*] {
  if {[get_property $inst ref_name] eq "sg13g2_buf_1"} { lappend chains [get_full_name $inst] }
}
# remove_buffers with no names would strip every buffer, so it runs only on a list
if {[llength $chains]} {
  remove_buffers {*}$chains
}
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_last_gasp -repair_tns 100
detailed_placement
estimate_parasitics -placement

# buffers added by repair join the supply nets
global_connect
