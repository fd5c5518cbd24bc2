# Database of the clock insertion case

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_liberty $::env(KIT_LIB)
read_verilog $::env(VERILOG_FILE)
link_design $::env(DESIGN_NAME)
write_db $::env(OUT_FILE)
puts "View OCV: wrote $::env(OUT_FILE)"
