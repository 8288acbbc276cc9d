# Copy of a placed database in which twenty flops from the middle of core chain 0 move to the head of chain 1.
source flow/settings.tcl
set source $::env(CASE_SOURCE)
set target $::env(CASE_TARGET)
set moved 20
read_db $source
set block [ord::get_db_block]

# the flop whose scan input a net feeds
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    return ""
}

# first flop of a chain: the scan_in port may reach it through a buffer
proc chain_head {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set flop [scan_load $net]] eq ""} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {$next eq ""} { error "scan_unbalance: no flop behind scan_in\[$chain\]" }
        set net $next
    }
    return $flop
}

proc successor {flop} { scan_load [[$flop findITerm Q] getNet] }

# chain 0 from its head: before, first and last moved flop, after
set flop [chain_head 0]
for {set i 0} {$i < 500} {incr i} { set before $flop; set flop [successor $flop] }
set first $flop
for {set i 1} {$i < $moved} {incr i} { set flop [successor $flop] }
set last $flop
set after [successor $last]
set head1 [chain_head 1]
if {$after eq "" || $head1 eq ""} { error "scan_unbalance: chains too short" }

# splice: chain 0 closes over the gap, the segment goes ahead of chain 1's first flop
set head1_net [[$head1 findITerm SCD] getNet]
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect [[$before findITerm Q] getNet]
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $head1_net
[$head1 findITerm SCD] disconnect
[$head1 findITerm SCD] connect [[$last findITerm Q] getNet]
puts "scan_unbalance: [$first getName] to [$last getName] moved from chain 0 to chain 1"
write_db $target
