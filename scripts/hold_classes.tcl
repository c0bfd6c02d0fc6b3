# Hold endpoint classes, shared by the hold buffer and hold margin reports

# Endpoint classes
# An endpoint takes the first class whose pin pattern and instance pattern
# both match its name. Ports have no instance, so their pattern is matched
# against the port name with the pin pattern left empty. There is no class
# for whatever is left, so an endpoint that no pattern names stays
# unclassified and fails the check.
set classes {
  {scan path}       {^SI$}           {.}
  {scan path}       {}               {^scan_out\[}
  {scan enable}     {^SE$}           {.}
  {SRAM input}      {.}              {\.u_sram\.u_macro$}
  {window shift}    {^D$}            {^u_(raw|chroma)_window\.u_window\.s[0-9]+_(window|pixel)\[}
  {port register}   {^D$}            {^u_(input\.s0_|output\.)}
  {port register}   {}               {^m_axis_}
  {ring and reset}  {^D$}            {^u_(ring_node|ring_reset|pixel_reset)\.}
  {datapath}        {^D$}            {^u_(input|raw_buffer|raw_window|direction_estimator|interpolator|chroma_buffer|chroma_window|alias_blend|config_sync)\.}
  {ring and reset}  {}               {^ring_out_}
}
set class_order {}
foreach {name pin_pattern pattern} $classes {
  if {$name ni $class_order} { lappend class_order $name }
}

proc endpoint_class {endpoint} {
  global classes
  set name [get_full_name $endpoint]
  if {[string first / $name] < 0} {
    set instance $name
    set pin ""
  } else {
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin [string range $name [expr {[string last / $name] + 1}] end]
  }
  foreach {class pin_pattern pattern} $classes {
    if {$pin_pattern eq ""} {
      if {$pin eq "" && [regexp $pattern $instance]} { return $class }
    } elseif {$pin ne "" && [regexp $pin_pattern $pin] && [regexp $pattern $instance]} {
      return $class
    }
  }
  return ""
}
