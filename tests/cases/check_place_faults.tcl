# Bad input for the placement check: each fault below must show as a CHECK FAIL line.

# a constraint that matches nothing; the reader warns, and the empty exception is refused
catch {set_false_path -from [get_pins u_core.u_absent/Q]}

# an unconstrained endpoint: the SPI clock is no longer defined
delete_clock [get_clocks spi_sck]

# an illegal macro: rotated, and moved onto the keep-out
set macro [[ord::get_db_block] findInst u_core.u_trace_phase.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
lassign $::env(FLOORPLAN_KEEP_OUT) keep_x0 keep_y0
$macro setLocation [expr {round($keep_x0 * 1000)}] [expr {round($keep_y0 * 1000)}]

# an unconnected supply
[[[ord::get_db_block] findInst u_core.u_profile.u_macro] findITerm VSS!] disconnect
