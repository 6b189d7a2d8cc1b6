# Hold uncertainty at macro clock pins, for the flow's repair only

# Global routing's estimate gives the long nets into the SRAM pins more delay than extraction finds
# after detailed routing (10 and 17 ps at FF on the two worst SRAM inputs of the tool's tenth run),
# so hold repair works to a larger margin at those pins. A pin's uncertainty replaces its clock's.
# The sign-off constraints do not carry it.
if {[info exists ::env(MACRO_HOLD_UNCERTAINTY)]} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $::env(MACRO_CLOCK_PINS) {
      if {[$inst findITerm $name] eq "NULL"} continue
      lappend pins [sta::find_pin "[$inst getName]/$name"]
    }
  }
  set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $pins
  utl::info FLW 954 "macro_hold: hold uncertainty $::env(MACRO_HOLD_UNCERTAINTY) at [llength $pins] macro clock pins"
}
