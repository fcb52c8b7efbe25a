# ROUTE BOUND
# laypnr's detailed router kept starting again on 13 violations at the top for more than 15 minutes.
# Ten minutes of wall time bound it; the route's result then depends on the machine's speed.
lappend route_options -droute_time_limit 600
