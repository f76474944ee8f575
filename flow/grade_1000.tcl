# 1.0 GHz grade

# The released grade takes every setting as given in flow/settings.tcl.
