# No node on the partition pins, only the solver's one node over each copy
/^,,M[67],/d
