# ============================================================================
# settings.tcl : settings of the late port register case
# ============================================================================

source [file join [file dirname [info script]] .. .. .. .. flow settings.tcl]

set case_dir  [file dirname [file dirname [file normalize [info script]]]]
set tech_lef  [file join $platform_dir lef asap7_tech_1x_201209.lef]
set rc_script [file join $platform_dir setRC.tcl]
set sdc_func  [file join $case_dir constraints func.sdc]
set sdc_shift [file join $case_dir constraints shift.sdc]
