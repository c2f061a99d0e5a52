# Chains 0 to 127 pass through the tiles. The netlist already feeds scan_in[16t+j] to tile t's scan_in[j];
# tile t's scan_out[j] now drives scan_out[16t+j] through the buffer of that output.
proc join_tile_chains {} {
    global tile_pattern tile_count tile_chains port_buffer
    set block [ord::get_db_block]
    for {set t 0} {$t < $tile_count} {incr t} {
        set tile [$block findInst [format $tile_pattern $t]]
        for {set j 0} {$j < $tile_chains} {incr j} {
            set chain [expr {$t * $tile_chains + $j}]
            set input [$tile findITerm "scan_in\[$j\]"]
            set in_net [port_net "scan_in\[$chain\]"]
            if {[$input getNet] ne $in_net} {
                $input disconnect
                $input connect $in_net
            }
            set buffer [scan_out_buffer [port_net "scan_out\[$chain\]"] $port_buffer "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect [output_net $tile "scan_out\[$j\]"]
        }
    }
    puts "scan: [expr {$tile_count * $tile_chains}] chains joined through the tiles"
}
