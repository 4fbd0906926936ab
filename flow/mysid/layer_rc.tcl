# UPPER METALS
# The platform gives M8 and M9 no resistance, so drop analysis on the mesh stops (PSM-0021).
# The values are the extraction rules' resistance per um; no signal uses these layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SPEF BY CORNER
# The final report reads its SPEF once for both corners, which left the fast corner's hold 4.8 ps
# and its setup 10.7 ps off sign-off's on the routed top. A read that names no corner is made
# here once for each corner, which matched sign-off's sessions of one corner each.
if {[info commands ::mysid_read_spef_once] eq ""} {
  rename ::read_spef ::mysid_read_spef_once
  proc ::read_spef {args} {
    if {"-corner" in $args || ![env_var_exists_and_non_empty CORNERS]} {
      return [::mysid_read_spef_once {*}$args]
    }
    foreach corner $::env(CORNERS) {
      ::mysid_read_spef_once -corner $corner {*}$args
    }
  }
}
