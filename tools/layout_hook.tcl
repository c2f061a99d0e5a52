# sourced by the layout flow after the constraints of every stage: options that only laypnr has

# the tree builder spends skew on timing unless it is bounded; port registers must stay within
# 30 ps of the mean arrival
set ::tool_options(clock_tree_synthesis) {-max_skew 30}

# the post-route repair trades area for slack more freely than the default
set ::tool_options(set_opt_config) {-area_per_period 20}
