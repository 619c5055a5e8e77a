source [file join [file dirname [info script]] session.tcl]

# rows are cut 2.16 um around the SRAMs, and taps stand every 25 um, inside the
# 30 um that sign-off allows between a cell and its nearest tap
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 -halo_width_y 2.16

source [file join [file dirname [info script]] save.tcl]
