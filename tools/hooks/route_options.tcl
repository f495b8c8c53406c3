# laypnr's detailed_route takes a wall-time limit per call; the ECO's route
# is called again from the wires it leaves
lappend route_options -droute_time_limit 900
