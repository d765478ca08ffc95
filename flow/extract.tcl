source flow/setup.tcl
read_db $build_dir/$::env(STAGE_DB).odb

# The extractor rewrites the router's wire patches in the database it reads, so it runs in a session
# of its own that writes nothing but the SPEF files.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set stem $build_dir/$::env(STAGE_DB)
write_spef $stem.spef

# corners
# The kit's rules are nominal only. The slow corner takes their capacitance times 1.12 and the fast
# corner times 0.88, as sign-off does, by the unit in the SPEF header.
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec sed "0,/^\\*C_UNIT 1 PF$/s//*C_UNIT $factor PF/" $stem.spef > ${stem}_$corner.spef
  if {[catch {exec grep -m 1 -x "\\*C_UNIT $factor PF" ${stem}_$corner.spef}]} {
    error "no capacitance unit to scale in $stem.spef"
  }
}
