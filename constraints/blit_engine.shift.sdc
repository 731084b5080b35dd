# Scan shift mode
set mode shift
source [file join [file dirname [info script]] blit_engine.sdc]
