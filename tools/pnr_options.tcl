#==============================================================================
# pnr_options.tcl : laypnr options beyond OpenROAD's, by step
#==============================================================================

# laypnr's tree builder spends skew on data paths unless it is bounded.
dict set tool_option_lists cts            {-max_skew 25}

# A detailed route that does not close stops after half an hour.
dict set tool_option_lists detailed_route {-droute_time_limit 1800}

# The second setup repair on global routes, after hold, changes only the
# cells of failing paths; laypnr otherwise sizes every cell there again.
dict set tool_option_lists route_setup_again {-few_cells}
