# Views, corners and parasitics for every layout stage
source flow/libraries.tcl
source flow/settings.tcl
set build $::env(BUILD_DIR)

# Libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners ss ff
foreach lib $libs_ss { read_liberty -corner ss $lib }
foreach lib $libs_ff { read_liberty -corner ff $lib }

# Wires
# Values per layer from the platform's correlation for ASAP7. Clock nets are costed on M5, where they will run.
set layer_rc {
    M1 7.04175e-02 1e-10   M2 4.62311e-02 1.84542e-01 M3 3.63251e-02 1.53955e-01
    M4 2.03083e-02 1.89434e-01 M5 1.93005e-02 1.71593e-01 M6 1.18619e-02 1.76146e-01
    M7 1.25311e-02 1.47030e-01
}
foreach corner {ss ff} {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -layers {M2 M3 M4 M5}
    set_wire_rc -corner $corner -clock -layer M5
}

# M8 and M9 carry only the power mesh, and the platform gives them no resistance.
foreach corner {ss ff} {
    set_layer_rc -corner $corner -layer M8 -resistance 8.4e-3
    set_layer_rc -corner $corner -layer M9 -resistance 8.9e-3
}
