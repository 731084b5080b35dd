# Layout constraints of the one-pipe blit engine, at the 1.0 GHz grade's period
set core_period_func 1000
source [file join [file dirname [info script]] blit_engine.sdc]
