# the constraints' fan-out limit below the 64 sinks of the bitmap's row selects
# expect: (at most 48)
s/set_max_fanout 76 /set_max_fanout 48 /
