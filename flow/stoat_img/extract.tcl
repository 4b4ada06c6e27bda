# Stoat-IMG extraction

# Extract the routed wires and write them for every corner
# The kit's extraction rules are nominal, so the slow and fast corners take
# their capacitance times 1.12 and 0.88. Via3 carries no resistance in the
# technology LEF and takes that of the other Metal vias. The extractor leaves
# its own segments in the wires, which the detailed router can't read, so a
# database that is routed again is extracted in a session of its own.
proc extract_corners {stage} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set applied 1.0
  foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    set step [expr {$factor / $applied}]
    adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
    set applied $factor
    write_spef $::build_dir/${stage}_$corner.spef
  }
}

# Read the extracted wires of every corner
proc read_corners {stage} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::build_dir/${stage}_$corner.spef
  }
}
