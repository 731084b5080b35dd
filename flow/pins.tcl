# Pin regions by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

proc edge_span {edge from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set length [expr {($edge in {west east} ? [$die dy] : [$die dx]) / double($dbu)}]
    set side [dict get {west left east right north top south bottom} $edge]
    format "%s:%.2f-%.2f" $side [expr {$from * $length}] [expr {$to * $length}]
}

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

proc bit_range {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# West edge
# Pipe 0 takes the span bits in the upper half and pipe 1 those in the lower
# half. The compressed input, the span handshake, the clock and the reset sit
# in the middle.
set_io_pin_constraint -region [edge_span west 0.60 0.98] \
    -pin_names [concat [bit_range span_tdata 0 95] [bit_range span_tstrb 0 11] [bit_range scan_in 8 15]]
set_io_pin_constraint -region [edge_span west 0.02 0.40] \
    -pin_names [concat [bit_range span_tdata 96 191] [bit_range span_tstrb 12 23] [bit_range scan_in 0 7]]
set_io_pin_constraint -region [edge_span west 0.40 0.60] \
    -pin_names [concat [port_names {cin_* span_tvalid span_tready span_tlast clk rst_n scan_en}] {scan_in[16]}]

# East edge
# The compressed output sits in the middle, the ring above it.
set_io_pin_constraint -region [edge_span east 0.40 0.60] -pin_names [port_names cout_*]
set_io_pin_constraint -region [edge_span east 0.60 0.72] \
    -pin_names [concat [port_names {ring_* ring_clk ring_rst_n}] {scan_out[16]}]
set_io_pin_constraint -region [edge_span east 0.72 0.98] -pin_names [bit_range scan_out 8 15]
set_io_pin_constraint -region [edge_span east 0.02 0.40] -pin_names [bit_range scan_out 0 7]

# North and south edges
# The read-return bus enters above the channel between the decoder and
# encoder line stores of pipe 0 and leaves below the same channel of pipe 1.
set channel_left {}
set channel_right {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_pipe\D*0.*u_dec_line_hi\.} $name]} {
        set channel_left [expr {[[$inst getBBox] xMax] / double($dbu)}]
    }
    if {[regexp {u_pipe\D*0.*u_enc_line_lo\.} $name]} {
        set channel_right [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
}
set channel_middle [expr {($channel_left + $channel_right) / 2.0}]
set bus_half_width 40.0
set bus_from [expr {max(0.02, ($channel_middle - $bus_half_width) / $die_width)}]
set bus_to [expr {min(0.98, ($channel_middle + $bus_half_width) / $die_width)}]
set_io_pin_constraint -region [edge_span north $bus_from $bus_to] -pin_names [port_names rret_in_*]
set_io_pin_constraint -region [edge_span south $bus_from $bus_to] -pin_names [port_names rret_out_*]
