# The stagger counter runs on the ungated root clock and stays out of the chains.
set stagger [get_cells *u_clocks.stagger*]
set_dont_touch $stagger
scan_replace
unset_dont_touch $stagger

# Every scan flop takes scan_en from its pad. Until the chains are stitched after placement,
# each shifts its own output, so no scan data input floats.
set block [ord::get_db_block]
set scan_enable [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable_net [$scan_enable getNet]
set swapped 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  $enable connect $scan_enable_net
  $data connect [[$inst findITerm Q] getNet]
  incr swapped
}
puts "scan flops: $swapped"
