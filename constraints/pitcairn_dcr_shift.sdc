# Pitcairn-DCR top, scan shift

set sdc_mode shift
source [file join [file dirname [info script]] pitcairn_dcr_func.sdc]
unset sdc_mode
