# LOOP ENDPOINTS
# The endpoints that the loop check holds to the reserve, found by instance
# name in the database: the gather endpoints (each entry's valid, open,
# pending and mask flops and its clock gate's enable) and the stcx check's
# cone (valid and open again, the pointers and counts, write_valid_q and the
# store write gate's enable). Returns a dict of pin name to iterm.
proc loop_endpoint_iterms {block} {
  set endpoints [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match u_store_queue.* $name]} {
      continue
    }
    if {[regexp {^u_store_queue\.(valid|open|pending)_q\[[0-9]+\]} $name] ||
        [regexp {^u_store_queue\.mask_q\[[0-9]+\]\[[0-9]+\]} $name] ||
        [regexp {^u_store_queue\.(tail|count|unsent|free|write_valid)_q($|[^A-Za-z0-9_])} $name]} {
      set pin_name D
    } elseif {[regexp {^u_store_queue\.g_entry\[[0-9]+\]\.u_entry_gate\.u_icg$} $name] ||
              $name eq "u_store_queue.u_write_gate.u_icg"} {
      set pin_name ENA
    } else {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      fail "$name has no pin $pin_name"
    }
    dict set endpoints $name/$pin_name $iterm
  }
  if {[dict size $endpoints] == 0} {
    fail "no loop endpoint found in u_store_queue"
  }
  return $endpoints
}

# Centre of an instance in microns.
proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[[$inst getBlock] getTech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}
