# ----------------------------------------------------------------------------
# revision.tcl : core period and memory budget of the revision
# ----------------------------------------------------------------------------

# Each revision gives its functional core period and memory-port budget, in
# ps, as variables of the mode. There is no default, so a configuration or
# flow that leaves one out stops here and never times a revision at another
# revision's figures.
proc revision_figure {name} {
  if {[info exists ::$name] && [set ::$name] ne ""} {
    set value [set ::$name]
  } elseif {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
  } else {
    error "constraints: $name is not set"
  }
  if {![string is double -strict $value] || $value <= 0} {
    error "constraints: $name is '$value', not a time in ps"
  }
  return $value
}

set core_period [revision_figure CORE_PERIOD_PS]
