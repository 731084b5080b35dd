# Functional mode of the 1.0 GHz grade
set mode func
set core_period_func 1000
source [file join [file dirname [info script]] blit_engine.sdc]
