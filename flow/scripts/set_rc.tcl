source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock estimate of 51 ohm/um is the M2 figure, while trunks are routed on M5
set_wire_rc -clock -layer M5
