# estimates follow the kit's extraction rules
proc estimate_with_rules {rules} {
  set_extraction_rules_file $rules
}

# The builder is bounded by -max_skew, or it spends skew on timing, and its second round evens out
# what legalizing the tree cells moved.
proc build_clock_tree {} {
  clock_tree_synthesis -max_skew $::clock_tree_bound
  repair_clock_tree -max_skew $::clock_tree_bound
}

# a round on the global routes, judged by skew alone
proc even_out_clock_tree {} {
  repair_clock_tree -max_skew $::clock_tree_bound -judge_by skew
}

# Only cells on failing paths change (-few_cells): without it, the repair resized 5,826 cells on paths
# that met. -skip_remap keeps the frozen netlist's logic.
proc eco_setup_options {} {
  return {-sequence {size buffer} -skip_remap -few_cells}
}

proc eco_hold_options {} {
  return {-skip_remap -few_cells}
}
