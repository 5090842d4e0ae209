# parasitics of the routed block from its DEF, at one RC corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The technology LEF gives the cuts no resistance, so they take the kit's from its RC
# settings (in kilohms there). V9, which the kit leaves out, takes the value of V8.
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts {}
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    dict set cuts $cut [expr {$kilohms * 1000.0}]
  }
}
close $settings
if {![dict exists $cuts V8]} {
  utl::error FLW 931 "setRC.tcl gives V8 no resistance"
}
dict set cuts V9 [dict get $cuts V8]
dict for {cut ohms} $cuts {
  [$tech findLayer $cut] setResistance $ohms
}

# ASAP7 ships one set of extraction rules, so the maximum and the minimum RC corner are both
# extracted with it, as sign-off does. A kit with rules for each gives them here.
set rules $::env(RCX_RULES)
set corner_rules RCX_RULES_[string toupper $::env(SPEF_CORNER)]
if {[info exists ::env($corner_rules)]} {
  set rules $::env($corner_rules)
}
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
