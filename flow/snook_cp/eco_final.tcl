# Near-range ECO database and netlist

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# Leave fill, decap, antenna and other cells without logic out of the
# netlist, as the flow's final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
      }
    }
    if {!$logic || [string match {CORE_SPACER} [$master getType]] || [string match {CORE_ANTENNACELL} [$master getType]]
        || [string match {CORE_WELLTAP} [$master getType]] || [string match {ENDCAP*} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_db $::env(ECO_ODB)
write_verilog -remove_cells $physical $::env(ECO_NETLIST)
puts "ECO: wrote [file tail $::env(ECO_ODB)] and [file tail $::env(ECO_NETLIST)]"
