# Taps and end caps

# Cut the rows around the macros and drop every segment shorter than
# SPM_MIN_ROW, which would otherwise be too short to receive a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(SPM_MIN_ROW)

source [file join [file dirname [file normalize [info script]]] checks.tcl]
spm_check_row_taps
