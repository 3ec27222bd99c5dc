# Routed wire shapes of a net

# Return {layer yMin yMax} for every wire segment of the net's routing
proc wire_segments { net } {
  set segments {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        continue
      }
      lappend segments [list [[$shape getTechLayer] getName] [$shape yMin] [$shape yMax]]
    }
  }
  return $segments
}
