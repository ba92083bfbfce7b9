# -----------------------------------------------------------------------------
# patch.tcl : ID revision byte from 0x01 to 0x02
# -----------------------------------------------------------------------------

# The ID word changes from 0x46424301 to 0x46424302, so only read data bits
# 0 and 1 differ, and only in a read of the ID word. With
#
#   t = access & ~write_q & (address_q == 0)
#
# the old next state of apb_prdata[0] is 1 and that of apb_prdata[1] is 0
# whenever t is 1, which gives
#
#   D0' = D0 ^ t
#   D1' = D1 ^ t
#
# Every other net of the register file is kept. The terms of t are taken
# from nets of the routed read-data cone whose signatures equal them.
#
# Synthesis of the patched RTL also drops some registers that the routed
# netlist keeps: bits 120 to 127 of the ring writers' assembly. Every word
# write loads 88'd0 into assembly bits 127:40, and a bit above 119 is only
# read where the incoming pair covers it, so such a bit holds 0 from its
# first write on and is never read before. The new netlist reads it as 0,
# so the functional loads of its QN go to the island's tie-high, its
# next-state gates die, and the flop stays in its chain with D tied low,
# as a spare flop.

set patch_flops {
    {u_registers.apb_prdata[0]$_DFF_P_}
    {u_registers.apb_prdata[1]$_DFF_P_}
}

# =============================================================================
# Plan
# =============================================================================

# Registers of the read decode, with the probability of a 1 as a shift:
# address bits are mostly 0 so that the ID address comes up often enough.
set patch_registers {
    select_q$_DFF_P_      1
    enable_q$_DFF_P_      1
    write_q$_DFF_P_       2
    apb_pready$_DFF_PP0_  1
    ready_last$_DFF_P_    1
}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend patch_registers "address_q\[$bit\]\$_DFF_P_" 3
}

# Flops that the new netlist may drop from the release's
set patch_droppable {g_engine\[[0-9]\].u_slice_engine.u_ring_writer.assembly\[12[0-7]\]}

proc register_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend names [regsub {\$_.*} [plain_name $inst] {}]
        }
    }
    return [lsort -unique $names]
}

proc find_register {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [regsub {\$_.*} [plain_name $inst] {}] eq $name} {
            return $inst
        }
    }
    error "no register $name"
}

proc netlist_register_names {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s+(?:DFF|SDF)\S*\s+\\(\S+)} $text] {
        lappend names [regsub {\$_.*} $name {}]
    }
    return [lsort -unique $names]
}

proc patch_plan {} {
    set new_registers [netlist_register_names $::eco_build/1_synth.v]
    set dropped {}
    foreach name [register_names] {
        if {[lsearch -sorted -exact $new_registers $name] < 0 && ![dict exists $::eco_spares $name]} {
            lappend dropped $name
        }
    }
    puts "registers of the routed netlist that the new netlist drops: $dropped"
    foreach name $dropped {
        if {![regexp "^$::patch_droppable\$" $name]} {
            error "the new netlist drops $name, which the patch does not derive"
        }
    }
    set ::patch_dropped $dropped
    foreach name $dropped {
        foreach load [eco_loads [[[find_register $name] findITerm QN] getNet]] {
            if {[[$load getMTerm] getName] ne "SI"} {
                foreach iterm [[$load getInst] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend ::eco_watch "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
    }

    set ::patch_data_nets {}
    foreach name $::patch_flops {
        set flop [eco_find_inst $name]
        lappend ::patch_data_nets [[$flop findITerm D] getNet]
        lappend ::eco_watch "[plain_name $flop]/D"
    }

    # Signatures of the read-data cone
    expr {srand(1)}
    set ::eco_values [dict create]
    set state [dict create]
    foreach {register shift} $::patch_registers {
        set word [eco_random_word $shift]
        dict set state $register $word
        eco_set_register [eco_find_inst "u_registers.$register"] $word
    }
    set scan_enable [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet]
    dict set ::eco_values [$scan_enable getName] 0
    eco_simulate [eco_cone $::patch_data_nets]

    # Term t from the register words
    set mask $::eco_mask
    set select  [dict get $state select_q\$_DFF_P_]
    set enable  [dict get $state enable_q\$_DFF_P_]
    set write   [dict get $state write_q\$_DFF_P_]
    set ready   [dict get $state apb_pready\$_DFF_PP0_]
    set last    [dict get $state ready_last\$_DFF_P_]
    set access  [expr {($select & ~$enable) | ($select & $enable & ~$ready & ~$last & $mask)}]
    set address 0
    for {set bit 0} {$bit < 12} {incr bit} {
        set address [expr {$address | [dict get $state "address_q\[$bit\]\$_DFF_P_"]}]
    }
    set ::patch_term [expr {$access & ~$write & ~$address & $mask}]
    set hits 0
    for {set word $::patch_term} {$word} {set word [expr {$word & ($word - 1)}]} {
        incr hits
    }
    puts "ID reads in $::eco_width vectors: $hits"

    # Old next state against t, as the derivation requires
    lassign [lmap net $::patch_data_nets {dict get $::eco_values [$net getName]}] data0 data1
    if {($data0 & $::patch_term) != $::patch_term || ($data1 & $::patch_term) != 0} {
        error "read data bits 0 and 1 do not read 1 and 0 for the ID word"
    }

    # A net equal to t or its complement, else two nets whose AND is t
    set ::patch_pieces {}
    set matches [eco_match $::patch_term]
    if {[llength $matches]} {
        set ::patch_pieces [lrange $matches 0 1]
    } else {
        set candidates {}
        dict for {name value} $::eco_values {
            foreach {polarity word} [list 1 $value 0 [expr {~$value & $mask}]] {
                if {($::patch_term & ~$word & $mask) == 0 && $word != $mask} {
                    lappend candidates [list $name $polarity $word]
                }
            }
        }
        foreach first $candidates {
            foreach second $candidates {
                if {([lindex $first 2] & [lindex $second 2]) == $::patch_term} {
                    set ::patch_pieces [list {*}[lrange $first 0 1] {*}[lrange $second 0 1]]
                    break
                }
            }
            if {[llength $::patch_pieces]} {
                break
            }
        }
    }
    if {![llength $::patch_pieces]} {
        error "no net or pair of nets of the read-data cone gives the ID read"
    }
    puts "ID read term from: $::patch_pieces"
    foreach {name polarity} $::patch_pieces {
        set net [[ord::get_db_block] findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ::eco_watch "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
            }
        }
    }
}

# =============================================================================
# Edits
# =============================================================================

# Net of a piece of the term in the polarity asked for (1 as it is, 0
# inverted), through a spare inverter where the net has the other one
proc piece_net {name polarity want x y} {
    if {$polarity == $want} {
        return $name
    }
    set inverter [eco_take_spare inv $x $y]
    eco_connect $inverter A $name
    return [[eco_connect $inverter Y ${name}_eco_n] getName]
}

proc patch_apply {} {
    set first [eco_find_inst [lindex $::patch_flops 0]]
    lassign [eco_center $first] x y

    # XNOR takes ~t, XOR takes t; ~t = NAND(A, B), t = NOR(~A, ~B)
    set kind [expr {[eco_free_count xnor2] >= 2 ? "xnor2" : "xor2"}]
    set term_polarity [expr {$kind eq "xnor2" ? 0 : 1}]
    lassign $::patch_pieces net_a polarity_a net_b polarity_b
    if {$net_b eq ""} {
        set term [piece_net $net_a $polarity_a $term_polarity $x $y]
    } else {
        set gate [eco_take_spare [expr {$term_polarity ? "nor2" : "nand2"}] $x $y]
        eco_connect $gate A [piece_net $net_a $polarity_a [expr {1 - $term_polarity}] $x $y]
        eco_connect $gate B [piece_net $net_b $polarity_b [expr {1 - $term_polarity}] $x $y]
        set term [[eco_connect $gate Y eco_id_read] getName]
        lappend ::eco_watch "[plain_name $gate]/Y"
    }

    # D' = D ^ t in front of each flop
    foreach name $::patch_flops data $::patch_data_nets bit {0 1} {
        set flop [eco_find_inst $name]
        lassign [eco_center $flop] x y
        set gate [eco_take_spare $kind $x $y]
        eco_connect $gate A $data
        eco_connect $gate B $term
        set new_data [eco_connect $gate Y eco_prdata_d$bit]
        eco_connect $flop D $new_data
        lappend ::eco_watch "[plain_name $gate]/Y"
    }

    # Dropped register read as 0
    foreach name $::patch_dropped {
        set flop [find_register $name]
        set output [[$flop findITerm QN] getNet]
        foreach load [eco_loads $output] {
            if {[[$load getMTerm] getName] eq "SI"} {
                continue
            }
            set inst [$load getInst]
            lassign [eco_center $inst] x y
            eco_connect $inst [[$load getMTerm] getName] [eco_take_tie_high $x $y]
        }
        set data [[$flop findITerm D] getNet]
        eco_tie_dead $flop
        eco_sweep $data
    }

    # The new next state against the derivation, on the same vectors
    set data_nets [lmap name $::patch_flops {[[eco_find_inst $name] findITerm D] getNet}]
    eco_simulate [eco_cone $data_nets]
    foreach name $::patch_flops old $::patch_data_nets net $data_nets {
        set new [dict get $::eco_values [$net getName]]
        set want [expr {[dict get $::eco_values [$old getName]] ^ $::patch_term}]
        if {$new != $want} {
            error "$name: patched next state differs from the derivation"
        }
    }
    puts "patched next state of both bits matches D ^ t on $::eco_width vectors"
}
