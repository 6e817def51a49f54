# Ports that must leave the block straight from a register. A buffer or an inverter may stand
# between, since the router adds them for slew, but no gate may.
set ::registered_outputs {hw_in_ready he_in_ready hw_out_* he_out_*}

proc port_driver_misses {block} {
  set misses {}
  set count 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set listed 0
    foreach pattern $::registered_outputs {
      if {[string match $pattern $port]} {
        set listed 1
      }
    }
    if {!$listed} continue
    incr count
    set net [$bterm getNet]
    set driver ""
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} break
      set master [[$driver getInst] getMaster]
      if {[$master isSequential]} break
      if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} break
      set net ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq ""} {
        set net "NULL"
      }
    }
    if {$driver eq ""} {
      lappend misses "$port has no driving cell"
    } elseif {![[[$driver getInst] getMaster] isSequential]} {
      lappend misses "$port is driven through [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]), not from a register"
    }
  }
  if {$count == 0} {
    lappend misses "no port matches the registered outputs $::registered_outputs"
  }
  puts "registered ports: $count outputs traced"
  return $misses
}
