# Tap cells

source $::env(FLOW_DIR)/setup.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_2_scan.odb

# Taps every 25 um, well inside the kit's 30 um, and at both ends of every
# row segment, so that the short rows beside the SRAMs are covered too.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

write_db $results/2_3_taps.odb
