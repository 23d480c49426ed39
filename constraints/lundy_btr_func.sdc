# Functional mode of lundy_btr (ps, fF)

# Core clock
set core_period 1017.25

# The PLL output is the true source of the core clock, so the clock is created on that pin.
# The PLL reference stops there and never reaches a register.
create_clock -name core -period $core_period [get_pins u_pll/clk_out]

# The forwarded copy leaves through the core clock mux
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -master_clock core \
  -divide_by 1 [get_ports core_clk_out]

# Bus clock
set hclk_period 2500
create_clock -name hclk -period $hclk_period [get_ports hclk]

# PLL reference
create_clock -name ref -period 52083 [get_ports pll_ref_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Functional mode selects the PLL and hclk on the clock muxes and closes the scan path.
# The flow leaves scan_en free (LUNDY_SCAN_EN_FREE) so that shift paths get hold repair at the core clock.
set_case_analysis 0 [get_ports test_mode]
# Shift paths are timed in the shift mode, so scan_en is held at 0
if {![info exists ::env(LUNDY_SCAN_EN_FREE)] || !$::env(LUNDY_SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] lundy_btr_ports.sdc]

# RE ingress
set core_outside [at_mean_arrival core]
set re_budget [expr {ceil(0.40 * $core_period)}]
set re_inputs [get_ports -filter "direction == input" re_*]
set re_outputs [get_ports -filter "direction == output" re_*]
set_input_delay {*}$core_outside -max $re_budget $re_inputs
set_input_delay {*}$core_outside -min 0 $re_inputs
set_output_delay {*}$core_outside -max $re_budget $re_outputs
set_output_delay {*}$core_outside -min 0 $re_outputs

# Read port and descriptors
set rd_budget [expr {ceil(0.50 * $core_period)}]
set rd_inputs [get_ports -filter "direction == input" {rd_* desc_*}]
set rd_outputs [get_ports -filter "direction == output" {rd_* desc_*}]
set_input_delay {*}$core_outside -max $rd_budget $rd_inputs
set_input_delay {*}$core_outside -min 0 $rd_inputs
set_output_delay {*}$core_outside -max $rd_budget $rd_outputs
set_output_delay {*}$core_outside -min 0 $rd_outputs

# Frame strobes
set frame_budget [expr {ceil(0.45 * $core_period)}]
set_input_delay {*}$core_outside -max $frame_budget [get_ports frame_*]
set_input_delay {*}$core_outside -min 0 [get_ports frame_*]

# AHB-Lite, including the release of ahb_hresetn
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# AHB reset assertion
# The fabric releases ahb_hresetn synchronously, so its rise keeps the AHB input budget above, but
# asserts it asynchronously. The fall reaches staging, CTRL and the handshakes only through
# u_ahb_regs/u_hresetn_sync. It also clears the bus flops directly, which the next edge clears again and
# whose loads take them a cycle later or leave as bus outputs that the master in reset ignores. One hclk
# period bounds the fall.
set_max_delay $hclk_period -ignore_clock_latency -fall_from [get_ports ahb_hresetn]
# No hold check on the asynchronous assertion
set_false_path -hold -fall_from [get_ports ahb_hresetn]

# Core reset
# core_rst_n is asynchronous and only reaches the first stage of the core reset synchronizer here.
# Its path is bounded to one core period so that the synchronizer sees a clean edge; hold has no meaning.
set_input_delay -clock core 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check on the asynchronous reset
set_false_path -hold -from [get_ports core_rst_n]

# PLL lock
# lock rises an unmodelled time after the PLL leaves reset and feeds synchronizers in both domains.
# Its arrival comes from the hclk register PLL_CTRL.RESET through the model's reset arc, so the path is
# bounded to one core period whatever the clocks. Hold stays within hclk, where the arc itself meets it,
# and is dropped below on the reset synchronizer pins in core.
set_max_delay $core_period -ignore_clock_latency -through [get_pins u_pll/lock]

# Crossings between core and hclk
# Each crossing names its endpoints by instance, with the pin count that the RTL gives, and the SDC stops
# when a pattern finds another count. A lost register would leave its crossing timed between unrelated
# clocks, and an unexpected one would lose its hold check unseen. Any other path between the two clocks
# stays timed, so that it shows in the reports.
proc crossing_pins {expected} {
  set pins {}
  dict for {pattern count} $expected {
    set found [get_pins -quiet $pattern]
    if {[llength $found] != $count} {
      error "crossing endpoints: $pattern matches [llength $found] pins where the RTL gives $count"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Request synchronizers into core
set request_stages [crossing_pins {u_cfg_cdc/u_*_receive/u_req_sync/stage1_q*/D 2}]
# The configuration and snapshot requests are held until their acknowledge returns, so one core period
# bounds them and the btr_sync stages absorb the skew. Hold has no meaning here.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $request_stages
# No hold check into the request synchronizers
set_false_path -hold -from [get_clocks hclk] -to $request_stages

# Held configuration into core
# The 83 bits of cfg_t. Synthesis names the four carrier enables after the output they drive.
set held_copy [crossing_pins {u_cfg_cdc/pending_cfg_q*/D 79 u_cfg_cdc/cfg_load_enables*/D 4}]
# held_cfg changes only while the configuration handshake is closed, on the hclk edge that raises the
# request, and core takes it two core edges or more later, when the synchronized request rises.
# One core period bounds the copy, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $held_copy
# No hold check on the held copy
set_false_path -hold -from [get_clocks hclk] -to $held_copy

# Reset synchronizer pins from the PLL
set lock_pins [crossing_pins {
  u_core_reset_sync/u_stage1/RESETN 1
  u_core_reset_sync/u_stage2/SETN 1
  u_core_reset_sync/u_release/RESETN 1
}]
# PLL_CTRL.RESET reaches the clear and preset pins of btr_reset_sync only through the PLL, whose lock
# falls with it and rises an unmodelled time later. The lock bound above limits these paths, and the
# release still passes the three flops, so the removal check from hclk has no meaning.
set_false_path -hold -from [get_clocks hclk] -to $lock_pins

# Acknowledge and status synchronizers into hclk
set status_stages [crossing_pins {
  u_ahb_regs/u_*_send/u_ack_sync/stage1_q*/D 2
  u_ahb_regs/u_need_config_sync/stage1_q*/D 1
  u_ahb_regs/u_core_reset_sync/stage1_q*/D 1
  u_ahb_regs/u_snapshot_valid_sync/stage1_q*/D 1
}]
# The acknowledges are held until their request falls, and need_config, the synchronized core reset and
# the snapshot valid flag are levels, so one core period bounds them and the btr_sync stages absorb the
# skew. Hold has no meaning here. The port synchronizer u_core_port_sync is covered by the core_rst_n exceptions.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core] -to $status_stages
# No hold check into the status synchronizers
set_false_path -hold -from [get_clocks core] -to $status_stages

# Snapshot words into hclk
# The snapshot fills bits 23:0 of the read data register, whose upper byte takes only local values
set snapshot_bits {}
for {set bit 0} {$bit < 24} {incr bit} {
  dict set snapshot_bits "u_ahb_regs/hrdata\[$bit\]*/D" 1
}
set snapshot_words [crossing_pins $snapshot_bits]
# The held snapshot has no reset and changes only at a capture, while a snapshot handshake is open. A
# core reset clears only its valid flag, which reaches the read data through u_snapshot_valid_sync and
# turns the words off there. The read data register takes the words only while no snapshot is pending
# or open, many hclk cycles after the last change. One core period bounds the words, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core] -to $snapshot_words
# No hold check on the snapshot words
set_false_path -hold -from [get_clocks core] -to $snapshot_words

# Scan ports
# With scan_en at 0 the scan ports carry no data, and their budgets hold in shift mode. Here they are
# clocked from the mean register arrival, like every other port, and bounded to one core period, which
# keeps the chain ends near their pins. Counted from the ideal edge instead, the scan inputs would read
# a hold miss of a whole tree latency wherever the flow leaves scan_en free.
# Each chain lies on one tree, so a chain on the hclk tree is timed against hclk at both ends: its input
# reaches its first register and its output leaves from its last. Timed against core, the input of that
# chain would be a crossing into hclk that no exception names.
set hclk_registers [lmap cell [all_registers -cells -clock hclk] {get_full_name $cell}]
foreach port [get_ports scan_in*] {
  set port_outside $core_outside
  foreach end [get_fanout -from $port -flat -endpoints_only] {
    if {[get_full_name [get_cells -of_objects $end]] in $hclk_registers} {
      set port_outside $hclk_outside
    }
  }
  set_input_delay {*}$port_outside 0 $port
}
foreach port [get_ports scan_out*] {
  set port_outside $core_outside
  foreach start [get_fanin -to $port -flat -startpoints_only] {
    if {"hclk" in [lmap clock [get_property $start clocks] {get_name $clock}]} {
      set port_outside $hclk_outside
    }
  }
  set_output_delay {*}$port_outside 0 $port
}
# Bound on the idle scan inputs
set_max_delay $core_period -from [get_ports scan_in*]
# Bound on the idle scan outputs
set_max_delay $core_period -to [get_ports scan_out*]
