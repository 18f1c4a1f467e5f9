# written by scripts/fit_parasitics.py from a routed database and its extraction (record 015, 5_2_route.odb and the ECO stage's slow-corner extraction of it)
# Metal1 and the top layers keep the platform's figures.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -corner slow -layer Metal2 -resistance 4.50652E-04 -capacitance 1.71549E-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.43936E-04 -capacitance 2.12562E-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.41462E-04 -capacitance 1.97262E-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.40671E-04 -capacitance 2.14173E-04
set_layer_rc -corner slow -via Via1 -resistance 2.00000E-02
set_layer_rc -corner slow -via Via2 -resistance 2.00000E-02
set_layer_rc -corner slow -via Via3 -resistance 2.00000E-02
set_layer_rc -corner slow -via Via4 -resistance 2.00000E-02
set_wire_rc -corner slow -signal -resistance 4.44871E-04 -capacitance 1.99250E-04
set_wire_rc -corner slow -clock -resistance 4.42934E-04 -capacitance 1.88741E-04
set_layer_rc -corner fast -layer Metal2 -resistance 4.50652E-04 -capacitance 1.34788E-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.43936E-04 -capacitance 1.67013E-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.41462E-04 -capacitance 1.54991E-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.40671E-04 -capacitance 1.68279E-04
set_layer_rc -corner fast -via Via1 -resistance 2.00000E-02
set_layer_rc -corner fast -via Via2 -resistance 2.00000E-02
set_layer_rc -corner fast -via Via3 -resistance 2.00000E-02
set_layer_rc -corner fast -via Via4 -resistance 2.00000E-02
set_wire_rc -corner fast -signal -resistance 4.44871E-04 -capacitance 1.56554E-04
set_wire_rc -corner fast -clock -resistance 4.42934E-04 -capacitance 1.48297E-04
