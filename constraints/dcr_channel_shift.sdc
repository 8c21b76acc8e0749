# Channel partition, scan shift

set sdc_mode shift
source [file join [file dirname [info script]] dcr_channel_func.sdc]
unset sdc_mode
