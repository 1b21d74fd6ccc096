# Ties the first scan input in a written netlist low, which cuts one chain.
# The scan shift simulation must reject the result.
0,/\.SI([^)]*)/s//.SI(1'b0)/
