# Standard cells of one corner, the SRAMs (ADDITIONAL_LIBS) and the tile's view of that corner
set cell_libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} \
  $::env(VIEWS_CORNER)]
set libraries $::env($cell_libraries)
foreach name {ADDITIONAL_LIBS VIEWS_LIBERTY} {
  if {[info exists ::env($name)]} {
    lappend libraries {*}$::env($name)
  }
}
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
