# Pins for which the router in place finds no access point (DRT-1231): their nets are routed again too.
# Each line was taken from a route log of this ECO; the make rule adds any new one to the build's copy.
u_lookup\/g_pipe\[0\].u_pipe\/l1_length_reg\[13\]/SE
