# Worst setup and hold slack per path group, one mode at one corner

set odb_file $::env(ODB)
set spef_file $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set out_file $::env(OUT)

foreach file [list $odb_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        puts "ERROR margins: cannot read $file"
        exit 1
    }
}

# Views
source [file join [file dirname [info script]] .. flow scripts platform.tcl]
suppress_message STA 1212
# A mended copy of a library in MENDED_LIBS is read in place of the kit's.
foreach lib [concat [stdcell_libs $corner {R L SL}] [macro_libs]] {
    set mended [file join $::env(MENDED_LIBS) [file tail $lib]]
    if {[file exists $mended]} { set lib $mended }
    read_liberty $lib
}
read_db $odb_file

# Parasitics and constraints
# The SDC picks the register nearest the mean clock arrival, which needs the extraction, and
# sets port loads, which the timer only takes up when the SPEF is read again afterwards.
proc read_parasitics {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
}
read_parasitics $spef_file
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
read_sdc $sdc_file
foreach clock [all_clocks] { set_propagated_clock $clock }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef_file

# Path groups
# Each group is a list of searches, each a list of option and command pairs. A group's figure
# is its worst search.
set groups {}
proc group {key title modes args} {
    lappend ::groups [list $key $title $modes $args]
}

# Every load input port ends at the pipe's load register (load_flagged, load_value, load_tag) or
# at the clock gate of its enable.
group load_in "load pins to load register" {func shift} \
    {-from {get_ports {ld_valid* ld_ref* ld_value* ld_tag*}}}

# byp_kill is combinational from the load register and the mask, base and enable copies that the
# tester reads with it, so every path to the pin is this group.
group kill "load register to byp_kill" {func shift} \
    {-to {get_ports byp_kill*}}

# TLB read data out of the eight macros, into the verdict and entry registers of the pipe.
group tlb "TLB read to verdict" {func shift} \
    {-from {get_cells {u_pipe*.u_tlb*.u_macro}}}

# The verdict registers drive the vd_* pins with no logic between.
group verdict_out "verdict register to pin" {func shift} \
    {-to {get_ports {vd_replay* vd_trap* vd_tag*}}}

# Registers of the four pipes (their own, and the verdict and entry registers that synthesis
# named after the top-level nets) into the D pins of the replay queue's registers and the enable
# pins of the clock gates that clock them. The SI pins are left to the scan group.
proc queue_gate_enables {} {
    set enables {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set nets [list [[$inst findITerm GCLK] getNet]]
        set found 0
        while {[llength $nets] && !$found} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match u_backend.u_queue.* [$load getName]]} {
                    set found 1
                } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
                }
            }
        }
        if {$found} { lappend enables [$inst getName]/ENA }
    }
    get_pins $enables
}
group enqueue "enqueue, pipes to replay queue" {func shift} \
    {-from {get_cells {u_pipe*.* enq_object* vd_tag*}} -to {get_pins u_backend.u_queue.*/D}} \
    {-from {get_cells {u_pipe*.* enq_object* vd_tag*}} -to queue_gate_enables}

# Read data out of the forwarding cache's tag and data macros.
group forward "forwarding read" {func shift} \
    {-from {get_cells {u_backend.u_correction.u_tag.u_macro u_backend.u_correction.u_data*.u_macro}}}

# Paths to the corrected-reference outputs and from the ready input.
group writeback "writeback port" {func shift} \
    {-to {get_ports {wb_valid wb_ref* wb_tag*}}} \
    {-from {get_ports wb_ready}}

# Paths from the fill port's inputs, into the miss registers.
group fill_in "fill port inputs" {func shift} \
    {-from {get_ports {fill_req_ready fill_rsp_valid fill_rsp_data*}}}

# Paths to the fill request outputs, from the miss registers.
group fill_out "fill port outputs" {func shift} \
    {-to {get_ports {fill_req_valid fill_req_addr*}}}

# Paths from the AXI4-Lite inputs and to its outputs, all in axi_clk.
group axi "AXI4-Lite port" {func shift} \
    {-from {get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}}} \
    {-to {get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}}}

# Paths launched by axi_clk and captured by clk, and the other way round. The two clocks are
# synchronous, so these are ordinary timed paths.
group axi_to_clk "axi_clk to clk" {func shift} \
    {-from {get_clocks axi_clk} -to {get_clocks clk}}

group clk_to_axi "clk to axi_clk" {func shift} \
    {-from {get_clocks clk} -to {get_clocks axi_clk}}

# Chain stages end at the scan flops' SI pins, and the chains start and end at the scan ports.
# In func mode scan_en is 0, which leaves these paths timed against the functional clocks.
group scan "scan shift" {func shift} \
    {-to {get_pins */SI}} \
    {-from {get_ports scan_in*}} \
    {-to {get_ports scan_out*}}

# Worst path of a group, as slack in ps, startpoint and endpoint
proc worst {searches side} {
    set found {}
    foreach search $searches {
        set options {}
        foreach {option command} $search {
            set objects [uplevel #0 $command]
            if {![llength $objects]} { error "'$command' matches nothing" }
            lappend options $option $objects
        }
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options] {
            set slack [expr {[$end slack] * 1e12}]
            if {![llength $found] || $slack < [lindex $found 0]} {
                set found [list $slack [get_property $end startpoint] [get_full_name [$end pin]]]
            }
        }
    }
    return $found
}

proc pin_text {object} {
    if {[catch {get_full_name $object} name]} { return $object }
    return $name
}

set failures 0
set handle [open $out_file w]
puts $handle "# generated by scripts/margins.tcl: mode corner group side slack_ps startpoint endpoint"
foreach entry [linsert $groups 0 [list all "all paths" [list $mode] [list {}]]] {
    lassign $entry key title modes searches
    if {$mode ni $modes} continue
    foreach side {max min} {
        if {[catch {worst $searches $side} result]} {
            puts "FAIL $key $side: $result"
            incr failures
            continue
        }
        if {![llength $result]} {
            puts "FAIL $key $side: no timed path in $mode at $corner"
            incr failures
            continue
        }
        lassign $result slack start end
        puts [format "%-12s %-3s %9.2f ps  %s -> %s" $key $side $slack [pin_text $start] $end]
        puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%s\t%s" $mode $corner $key $side $slack [pin_text $start] $end]
    }
}
close $handle

if {$failures} {
    puts "margins: $failures group searches in $mode at $corner found no path"
    exit 1
}
puts "margins: $mode $corner written to $out_file"
