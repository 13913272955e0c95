# layout tool options for the clock tree and routing stages
ROUTE_HOOKS = tools/route_hooks.tcl
