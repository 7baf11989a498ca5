# cut resistance
# The technology LEF gives the cut layers no resistance, so an extraction from
# it leaves the vias out of every wire delay. The kit's typical resistance deck
# gives one figure a cut, which is set on each cut layer before extracting.
set deck $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
set channel [open $deck]
set text [read $channel]
close $channel
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
  if {![regexp "\\m$parameter=(\[0-9.eE+-\]+)" $text -> ohms]} {
    utl::error FLW 997 "$deck gives no $parameter, the resistance of one $layer cut"
  }
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  utl::info FLW 998 "$layer: $ohms ohm a cut"
}
