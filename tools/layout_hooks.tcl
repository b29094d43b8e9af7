# laypnr's own options and steps at the layout stages' hook points
proc layout_hook {step} {
  switch $step {
    legalize_repair {
      # only the cells of failing paths change after legalization
      lappend ::legalize_repair_options -few_cells
    }
    clock_tree {
      # laypnr spends skew on timing unless it is bounded
      lappend ::clock_tree_options -max_skew $::clock_skew_bound
    }
    detailed_route {
      # laypnr mends the markers that the route leaves; its check then counts all that remain, also between fixed shapes
      if {$::markers > 0} {
        finish_route
        detailed_route -check_only -output_drc $::drc_report
        set ::markers [count_markers $::drc_report]
      }
    }
  }
}
