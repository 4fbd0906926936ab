# RESERVED M6 TRACKS
# Every third M6 track of the tiles is kept free for the SoC's display buses along the whole
# tile row, channels included (flow/mysid/reserved_tracks.tcl).
source $::env(MYSID_FLOW)/reserved_tracks.tcl
mysid_reserve_m6_tracks row
