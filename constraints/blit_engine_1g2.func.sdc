# Functional mode of the 1.2 GHz grade
set mode func
set core_period_func 832
source [file join [file dirname [info script]] blit_engine.sdc]
