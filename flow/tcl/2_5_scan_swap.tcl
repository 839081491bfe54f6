# ============================================================================
# 2_5_scan_swap.tcl : flip-flops to their SDFH scan twins
# ============================================================================

set input_db 2_4_pdn.odb
source [file dirname [info script]]/setup.tcl

proc inst_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# The instances that a net drives through buffers and inverters.
proc buffered_loads {net} {
  set loads {}
  set nets  [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# Both stages of each reset synchronizer stay plain flip-flops and out of
# the chains. They are found by name (u_rst_core, u_rst_axi or any
# ccp_sync) and by structure: the flops whose D a reset pin reaches through
# buffers and inverters, and the flops that those drive in the same way.
set keep {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)(u_rst_core|u_rst_axi)\.|ccp_sync} [inst_name $inst]]} {
    dict set keep [$inst getName] $inst
  }
}

foreach pin {rst_core_n rst_axi_n} {
  foreach first [buffered_loads [[$block findBTerm $pin] getNet]] {
    lassign $first inst mterm
    if {![[$inst getMaster] isSequential] || $mterm ne "D"} {
      continue
    }
    dict set keep [$inst getName] $inst
    foreach output {Q QN} {
      set net [pin_net $inst $output]
      if {$net eq "NULL"} {
        continue
      }
      foreach second [buffered_loads $net] {
        lassign $second next next_mterm
        if {[[$next getMaster] isSequential] && $next_mterm eq "D"} {
          dict set keep [$next getName] $next
        }
      }
    }
  }
}

dict for {name inst} $keep {
  puts "scan: kept out [inst_name $inst] ([[$inst getMaster] getName])"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SDFH has only QN. A flop with Q gets its twin and an inverter, so the
# function is kept. SI takes the flop's own QN until the chains are
# stitched after placement, so global placement sees no new net.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set inverted    0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> has_qn drive flavour]} {
    continue
  }
  if {[dict exists $keep [$inst getName]]} {
    continue
  }

  set inst_name [$inst getName]
  set clock     [pin_net $inst CLK]
  set data      [pin_net $inst D]
  if {$has_qn eq "N"} {
    set output [pin_net $inst QN]
  } else {
    set output [pin_net $inst Q]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $inst_name]
  [$twin findITerm CLK] connect $clock
  [$twin findITerm D] connect $data
  [$twin findITerm SE] connect $scan_enable

  if {$has_qn eq "N" && $output ne "NULL"} {
    set inverted_output $output
  } else {
    set inverted_output [odb::dbNet_create $block "${inst_name}_qn"]
  }
  [$twin findITerm QN] connect $inverted_output
  [$twin findITerm SI] connect $inverted_output

  if {$has_qn ne "N" && $output ne "NULL"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] "${inst_name}_q"]
    [$inverter findITerm A] connect $inverted_output
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  incr swapped
}

global_connect

puts "scan: $swapped flip-flops swapped, $inverted with an inverter for Q, [dict size $keep] kept out"

write_db $build/2_5_scan_swap.odb
