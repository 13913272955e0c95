# options of the layout tool's own, mapped from the flow's settings
# The tree builder spends skew on setup unless a limit is given, and repair then keeps that skew.
set tree_options [list -max_skew $tree_skew]

# After the top's trees: the tree builder leaves the taps that also feed the east end's
# register gates with their macro gates up to 45 ps early; repair_clock_tree evens them out.
proc even_out_trees {} {
  global tree_skew
  repair_clock_tree -max_skew $tree_skew -judge_by skew -rounds 3
}
