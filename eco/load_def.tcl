# Release 1.4 ECO, step 3: the spliced layout as a database

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_3_splice.def
write_db $::env(RESULTS_DIR)/eco_3_splice.odb
