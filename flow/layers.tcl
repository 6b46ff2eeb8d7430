# Layer settings after placement

# Route globally with resistance-aware layer assignment, which takes the clock nets and the
# critical nets to M6 and M7. On run r16's tree it put 80% of the trunk and tap guides there,
# against 8% without it, and setup before repair read -29.0 ps instead of -204.1 ps.
set global_route_flags {-resistance_aware -critical_nets_percentage 10}

# Estimate the clock nets on M6 while the trees are built, since that is where they are routed.
set clock_estimate_layer M6

# Let a trunk segment run further on M6 than on M5 before it gets a repeater. With heads at 70 um
# as well, the latest core sink on run r15's placement came to 324.9 ps at SS on estimated wires,
# against 336.4 ps with the spans of M5.
set clock_trunk_span 100.0
