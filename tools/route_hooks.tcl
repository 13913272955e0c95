# options of the layout tool's own, mapped from the flow's settings
# The tree builder spends skew on setup unless a limit is given, and repair then keeps that skew.
set tree_options [list -max_skew $tree_skew]
