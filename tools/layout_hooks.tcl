set_effort normal

# Both notices speak of the tile's timing model, not of a constraint, and would otherwise
# read as gaps in the check of unconstrained endpoints.
suppress_message STA 3792
suppress_message STA 3793
