# Cells of the release 1.1 routed database whose nets eco/metal_eco.tcl routes again before the detailed route.
# The router found no access point on these pins when it started from the 1.1 wires, and stopped (DRT-1231).
instance	pin	seen
tracker_page\[382\]$_DFFE_PP_	SI	DRT-1231 in the first ECO route, on a net that the change does not touch
