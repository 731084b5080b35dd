# Functional mode
set mode func
source [file join [file dirname [info script]] blit_engine.sdc]
