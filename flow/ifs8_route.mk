# Kalyke-IFS8 routing settings, apart from flow/ifs8.mk so that a change here reruns routing alone: the route
# stamp holds these values, while every stage's stamp holds flow/ifs8.mk.

# The first detailed route of the derivative cut its violations from 15,734 to 11 by the ninth iteration and
# then held 11 through the eleventh, at about four minutes an iteration. The router stops after its tenth
# iteration, on most of the machine's cores, and what is left goes to an ECO on the routed database.
export ROUTE_THREADS := 14
export ROUTE_END_ITERATION := 10
