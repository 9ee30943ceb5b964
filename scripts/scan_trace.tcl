# ----------------------------------------------------------------------------
# scan_trace.tcl    scan chain order and key flop positions
# ----------------------------------------------------------------------------

source flow/setup.tcl

set netlist_file [env_or SCAN_NETLIST $build_dir/final/$design_name.v]
set out_dir      [env_or SCAN_BUILD $build_dir/checks/scan]

proc check_failed {message} {
    puts "SCAN FAIL: $message"
    exit 1
}

# ---------------------------------------------------------------- netlist
suppress_message ORD 2011
read_lef $tech_lef
foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef] $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist_file
link_design $design_name
set block [ord::get_db_block]

# ---------------------------------------------------------------- chain walk
# From a net, buffers and inverters lead on to the next scan input: a scan
# flop's SI, a lockup latch's D or the chain's output port. Functional
# loads on the same nets are passed over.
proc next_element {net out_port} {
    set found   {}
    set visited [dict create]
    set queue   [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} {
                lappend found [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output NULL
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} {
                        set output $other
                    }
                }
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set step [string match INV* $master]
                    lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        check_failed "scan path from net [[lindex $entry 0] getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        check_failed "[$inst getName] has no net on $pin"
    }
    return $net
}

set chains     {}
set cell_count [llength [$block getInsts]]
for {set chain 0} {$chain < 16} {incr chain} {
    set in_port  "scan_in\[$chain\]"
    set out_port "scan_out\[$chain\]"
    set bterm    [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        check_failed "$in_port missing or unconnected"
    }
    set net        [$bterm getNet]
    set flops      {}
    set latches    0
    set inversions 0
    set feeds      [list $net]
    while {1} {
        lassign [next_element $net $out_port] kind element count
        incr inversions $count
        if {$kind eq "port"} {
            break
        }
        if {$kind eq "latch"} {
            incr latches
            set net [output_net $element Q]
            continue
        }
        lappend flops $element
        incr inversions
        set net [output_net $element QN]
        lappend feeds $net
        if {[llength $flops] > $cell_count} {
            check_failed "chain $chain loops"
        }
    }
    lappend chains [list $chain $flops $latches [expr {$inversions % 2}] $feeds]
}

# ---------------------------------------------------------------- testbench data
# Flop k of a chain of length L (k from 1 at the input) is read out before
# shift edge L - k + 1, so its readout index is L - k.
# Key flops are the hash key, its lane copies, the low half staged in the
# register file and its loaded flag, named like u_csr.key_low[3]_reg, and
# the held AHB write data on hclk, u_csr.write_data[3]_reg, which holds a key
# half while a key write is under way.
set key_pattern    {(^|\.)[a-z_]*key[a-z_]*(\[[0-9]+\])?(_reg)?$}
set fabric_pattern {(^|\.)u_csr\.write_data\[[0-9]+\](_reg)?$}
set max_length  0
set keys        {}
set key_insts   {}
set fabric_keys 0
file mkdir $out_dir
set listing [open $out_dir/chains.txt w]
foreach entry $chains {
    lassign $entry chain flops latches parity
    set length [llength $flops]
    set max_length [expr {max($max_length, $length)}]
    set position 0
    set chain_keys 0
    foreach flop $flops {
        incr position
        set name [string map {\\ {}} [$flop getName]]
        if {[regexp $key_pattern $name] || [regexp $fabric_pattern $name]} {
            lappend keys [list $chain [expr {$length - $position}] $name]
            lappend key_insts $flop
            incr chain_keys
            if {[regexp $fabric_pattern $name]} {
                incr fabric_keys
            }
        }
    }
    puts $listing [format "chain %2d  length %5d  lockups %d  parity %d  key flops %d" \
        $chain $length $latches $parity $chain_keys]
}
close $listing

set include [open $out_dir/scan_chains.vh w]
puts $include "localparam CHAIN_COUNT = 16;"
puts $include "localparam MAX_LENGTH  = $max_length;"
puts $include "localparam KEY_COUNT   = [llength $keys];"
puts $include "localparam FABRIC_KEY_COUNT = $fabric_keys;"
puts $include ""
puts $include "integer chain_length \[0:CHAIN_COUNT-1\];"
puts $include "integer chain_parity \[0:CHAIN_COUNT-1\];"
puts $include "integer key_chain    \[0:KEY_COUNT-1\];"
puts $include "integer key_index    \[0:KEY_COUNT-1\];"
puts $include ""
puts $include "initial begin"
foreach entry $chains {
    lassign $entry chain flops latches parity
    puts $include "    chain_length\[$chain\] = [llength $flops];"
    puts $include "    chain_parity\[$chain\] = $parity;"
}
set number 0
foreach key $keys {
    lassign $key chain index name
    puts $include "    key_chain\[$number\] = $chain;"
    puts $include "    key_index\[$number\] = $index;"
    incr number
}
puts $include "end"
close $include
if {![llength $keys]} {
    check_failed "no key flops found in the chains"
}
if {$fabric_keys != 32} {
    check_failed "$fabric_keys of the 32 held AHB write data flops found in the chains"
}

# Taps and fillers carry no logic, so they simulate as empty modules.
set stubs    [open $out_dir/physical_cells.v w]
set physical [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict set physical [$master getName] 1
    }
}
foreach name [dict keys $physical] {
    puts $stubs "module $name;"
    puts $stubs "endmodule"
}
close $stubs

# ---------------------------------------------------------------- broken copy
# Chain 0 skips its middle flop: that flop's successor takes its scan input.
lassign [lindex $chains 0] chain flops latches parity feeds
set middle    [expr {[llength $flops] / 2}]
set successor [lindex $flops $middle]
set skipped   [lindex $feeds [expr {$middle - 1}]]
set scan_in   [$successor findITerm SI]
set original  [$scan_in getNet]
$scan_in disconnect
$scan_in connect $skipped
write_verilog $out_dir/broken.v
$scan_in disconnect
$scan_in connect $original

# ---------------------------------------------------------------- held-key copy
# Every key flop keeps its value while test_mode is high, through an AO22
# that selects its own output (inverted QN) over its functional input, so
# the key survives the clear and its comparison must fail.
set test_net [[$block findBTerm test_mode] getNet]
foreach lib [[ord::get_db] getLibs] {
    foreach name {INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L} {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            set masters($name) $master
        }
    }
}
foreach name {INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L} {
    if {![info exists masters($name)]} {
        check_failed "no $name in the libraries"
    }
}
set functional [odb::dbNet_create $block held_key_functional]
set inverter   [odb::dbInst_create $block $masters(INVx1_ASAP7_75t_L) held_key_mode_inv]
[$inverter findITerm A] connect $test_net
[$inverter findITerm Y] connect $functional
set number 0
foreach flop $key_insts {
    set d_pin   [$flop findITerm D]
    set d_net   [$d_pin getNet]
    set q_net   [odb::dbNet_create $block held_key_q_$number]
    set new_d   [odb::dbNet_create $block held_key_d_$number]
    set q_inv   [odb::dbInst_create $block $masters(INVx1_ASAP7_75t_L) held_key_q_inv_$number]
    set select  [odb::dbInst_create $block $masters(AO22x1_ASAP7_75t_L) held_key_select_$number]
    [$q_inv findITerm A] connect [output_net $flop QN]
    [$q_inv findITerm Y] connect $q_net
    [$select findITerm A1] connect $test_net
    [$select findITerm A2] connect $q_net
    [$select findITerm B1] connect $functional
    [$select findITerm B2] connect $d_net
    [$select findITerm Y] connect $new_d
    $d_pin disconnect
    $d_pin connect $new_d
    incr number
}
write_verilog $out_dir/held_key.v
puts "scan trace: [llength $keys] key flops, longest chain $max_length, broken copy skips flop $middle of chain 0, held-key copy holds $number key flops in test mode"
exit 0
