# Bad input for the hold-area check: 2,000 buffers named as repair_timing names hold buffers and
# 2,000 delay cells with names of no hold repair, about 5.5% and 3.8% of the cell area. Only a
# count of both, the delay cells whatever their name, takes the share over its limit.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_8]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $buffer "hold[expr {900000 + $index}]"
  odb::dbInst_create $block $delay "spare_delay_$index"
}
