# Parasitics and cell rules, once the design is linked

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the supply, and the platform gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wiring goes on M5 rather than the platform's lumped estimate.
set_wire_rc -clock -layer M5

# Cells the flow must not pick
# The fractional-drive cells crowd the pins, DFFHQx4 has no scan twin and
# scan flops come only from the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*}
