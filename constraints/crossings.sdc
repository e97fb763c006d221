# ----------------------------------------------------------------------------
# crossings.sdc
# Bounds between asynchronous clocks and on asynchronous pins
# ----------------------------------------------------------------------------

# ============================================================================
# Clock domain crossings
# ============================================================================

# Every functional crossing between the three clocks goes through a
# synchronizer, a Gray pointer or data held under a synchronized qualifier.
# Each path is bounded to one period of the faster clock of its pair, so a Gray
# pointer changes one bit at a time and held data settles before its
# qualifier. Hold is not checked, because the two edges have no fixed phase.
# While shifting, the core chains' scan-in pads (bus_ad[3:0]) also reach the
# bus input flops behind them and fall under the core-to-bus bound.

set core_bus_bound [expr {min($period(core_clk), $period(bus_clk))}]
set core_spi_bound [expr {min($period(core_clk), $period(spi_sck))}]
set bus_spi_bound  [expr {min($period(bus_clk),  $period(spi_sck))}]

# Bus to core, one faster period
set_max_delay $core_bus_bound -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks core_clk]
# Bus to core, edges unrelated
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks core_clk]

# The request FIFO's read word registers take an entry at the core edge
# after the one whose first synchronizer stage took that entry's Gray write
# pointer, so the word must settle within one core period plus the
# pointer's own path, which may be near zero. Their paths from the FIFO
# words are bounded to half a core period. Before synthesis there are no
# such flops to find, and the layout's tie cells take the flops' names, so
# only flops are matched, and both sets must be whole.
set req_words [get_cells -quiet -filter {ref_name =~ sg13g2_*df*} {u_core.u_req_fifo.storage*}]
set req_word_registers [get_cells -quiet -filter {ref_name =~ sg13g2_*df*} {u_core.u_req_fifo.rd_word_*}]
if {[llength $req_words] || [llength $req_word_registers]} {
  if {[llength $req_words] != 360 || [llength $req_word_registers] != 90} {
    error "[info script]: [llength $req_words] request FIFO word flops and [llength $req_word_registers] read word flops, 360 and 90 expected"
  }
  # Request FIFO words to the read word registers, half a core period
  set_max_delay [expr {$period(core_clk) / 2.0}] -ignore_clock_latency -from $req_words -to $req_word_registers
}

# Core to bus, one faster period
set_max_delay $core_bus_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bus_clk]
# Core to bus, edges unrelated
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]

# SPI to core, one faster period
set_max_delay $core_spi_bound -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
# SPI to core, edges unrelated
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]

# Core to SPI, one faster period
set_max_delay $core_spi_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# Core to SPI, edges unrelated
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# The bus and SPI domains share no logic. Only while shifting does the SPI
# chain's scan-in pad, bus_ad[7], also reach the bus input flop behind it,
# which then shifts its own chain. That path gets the same bound.

# SPI chain scan in to the bus input flop, one faster period
set_max_delay $bus_spi_bound -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks bus_clk]
# SPI chain scan in to the bus input flop, edges unrelated
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks bus_clk]

# ============================================================================
# Asynchronous pins
# ============================================================================

# The reset pins are asserted asynchronously and released through reset
# synchronizers, and each is seen in the core domain. Each is bounded to one
# core period so the assertion reaches every register within a cycle, and has
# no hold check because it has no clock.

# Core reset pin, one core period
set_max_delay $period(core_clk) -ignore_clock_latency -from [get_ports rst_core_n]
# Core reset pin, no clock
set_false_path -hold -from [get_ports rst_core_n]

# Bus reset pin, one core period
set_max_delay $period(core_clk) -ignore_clock_latency -from [get_ports rst_bus_n]
# Bus reset pin, no clock
set_false_path -hold -from [get_ports rst_bus_n]

# SPI reset pin, one core period
set_max_delay $period(core_clk) -ignore_clock_latency -from [get_ports rst_spi_n]
# SPI reset pin, no clock
set_false_path -hold -from [get_ports rst_spi_n]

# The interrupt is a level that no chip clock times at the board. It is
# bounded to one bus period, so it follows the register that sets it within
# a bus cycle, and has no hold check.

# Interrupt pin, one bus period
set_max_delay $period(bus_clk) -ignore_clock_latency -to [get_ports irq]
# Interrupt pin, no clock at the receiver
set_false_path -hold -to [get_ports irq]
