# laypnr's tree builder copies clock gates, the switch OR gate among them, unless told not to.
set tree_options {-no_gate_clones}

# laypnr hands extracted parasitics to its timer directly, without a SPEF.
proc extract_for_timing {rules spef} {
    extract_parasitics -ext_model_file $rules -for_timing
}
