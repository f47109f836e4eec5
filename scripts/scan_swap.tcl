# Replace every DFFHQN by the SDFH of the same drive and Vt, with SE on scan_en.
# SDFH has only QN, like DFFHQN, so the data path keeps its polarity and the
# chains invert at every stage. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "scan: no port scan_en"
}
set enable [$port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $port connect $enable
}

# The reset synchronisers' stages have an asynchronous clear, which no SDFH
# has. They stay off the chains, since in test mode the bypass passes the pin
# around them and the pin alone sets their state.
set unscanned 0
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $name] && [string match u_*_reset_sync/* [$inst getName]]} {
    incr unscanned
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set target [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$target eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set instance_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $target $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

if {[llength $kept]} {
  error "scan: registers without a scan twin: [lrange $kept 0 9]"
}
puts "scan: $swapped flops replaced by SDFH, $unscanned reset synchroniser stages left unscanned"
