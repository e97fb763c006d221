# ----------------------------------------------------------------------------
# zlin_l2vc.crossings.toml
# Clock-domain crossings of the Zlin-L2VC chip
# ----------------------------------------------------------------------------

# ============================================================================
# Reset pads
# ============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_core_n", "rst_bus_n"]
reason = "Each reset pad is asserted asynchronously and released through a zl_reset_sync two-flop chain in every domain that sees it: rst_core_n in u_rst_core (core), u_rst_core_b (bus), u_rst_core_s and u_rst_spi_ok (SPI), rst_bus_n in u_rst_bus (bus) and u_rst_bus_c (core). The partner status in the core and bus domains (u_rst_bus_c, u_rst_core_b) is registered once more in the receiving clock (bus_up, core_up) before any logic uses it."

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_spi_n"]
to     = ["u_core.u_rst_spi_ok.*", "u_core.u_spi.u_ack_sync.*"]
reason = "rst_spi_n is released into the SPI domain through u_rst_spi_ok, whose pin input is its AND with rst_core_n. It also clears u_spi.u_ack_sync, whose first stage samples a foreign toggle in any case and whose second stage then loads the reset value."

# The frame logic has no reset synchronizer, because spi_sck need not run
# during a reset. Its release is safe by the SPI protocol, not by structure.
[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["rst_spi_n", "spi_cs_n"]
to     = ["u_core.u_spi.count", "u_core.u_spi.refused", "u_core.u_spi.answered", "u_core.u_spi.command", "u_core.u_spi.shift", "u_core.u_spi.spi_miso", "u_core.u_spi.stale", "u_core.u_spi.position"]
reason = "Asynchronous reset of the SPI frame logic. spi_cs_n clears the frame registers and changes only while spi_sck is low (mode 0, one idle period between frames), and the SDC times it against spi_sck, so its release meets no edge. rst_spi_n clears only spi_miso and stale there in functional use (count, command, shift, refused and answered follow it in test mode alone). A release of rst_spi_n inside a frame can meet an edge, but spi_core_ok stays low for two more edges through u_rst_spi_ok, so refused is set by the second edge at the latest, no request is toggled and the frame sends no data."

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_bus_n", "rst_spi_n"]
reason = "With test_mode high every zl_reset_sync passes its pad straight to the domain reset and spi_cs_n no longer resets the frame logic, so the tester drives each domain reset directly while the chains shift."

# ============================================================================
# Crossing FIFOs
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_req_fifo.wr_gray", "u_core.u_req_fifo.rd_gray", "u_core.u_res_fifo.wr_gray", "u_core.u_res_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, registered without an asynchronous reset and changing one bit for each push or pop. Each bit is taken by its own zl_sync chain (u_wr_gray_sync, u_rd_gray_sync) in the other domain."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_req_fifo.storage", "u_core.u_res_fifo.storage"]
reason = "A FIFO word is written at the edge that moves the Gray write pointer, and the reader uses it only once rd_empty, computed from the synchronized pointer, has fallen two reader edges later. Two read word registers load the entry at the read pointer and the one after it at every reader edge, and may take a changing word while rd_empty is high; the registered pop selects between them, and the word is used only from the edge at which rd_empty falls, when its entry has been stable for a reader period. The SDC bounds the word's path to one period of the faster clock, and to half a core period into the request FIFO's read word registers, and a word is not overwritten until the read pointer has crossed back."

# ============================================================================
# Handshakes and toggles
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_core_ctrl.core_ready", "u_core.u_bus_if.bus_quiet"]
reason = "Registered ready and quiet levels of the readiness and BIST handshake, taken by u_bus_if.u_ready_sync and u_core_ctrl.u_quiet_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_order.cap_free_tgl", "u_core.u_bus_if.ib_free_tgl", "u_core.u_bus_if.par_addr_tgl", "u_core.u_bus_if.par_data_tgl"]
reason = "Registered event toggles, one bit for each capture entry, intervention entry and parity error kind, taken by u_bus_if.u_cap_free_sync, u_order.u_ib_free_sync and u_csr.u_tgl_sync. Each bit flips once per event, and an entry's bit flips again only after the other side has reused the entry."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.req_tgl", "u_core.u_csr.ack_tgl"]
reason = "SPI request and answer toggles, each flipped once per register access and held until the next one, taken by u_csr.u_tgl_sync in the core and u_spi.u_ack_sync in the SPI domain."

# ============================================================================
# Held data
# ============================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_snarf_buf.g_entry*.beat_data"]
reason = "Line capture data written by the bus side is read into u_data_banks.fill_data only after the outcome word of its entry has left the request FIFO, two bus cycles or more after the last beat. The entry is not written again until its free toggle has crossed back."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_int_buf.g_entry*.half_data"]
reason = "Intervention data written by the core is loaded into the bus pad flops only after its result word has left the result FIFO. The core does not write the entry again until its free toggle has crossed back."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_csr.rd_data"]
reason = "The register read answer is loaded into u_spi.shift at edge 16 only when the synchronized answer toggle matches req_tgl. rd_data then holds until the next request, which needs another frame."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.req_write", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "The SPI request fields are loaded with req_tgl and hold until the next request, and the core uses them only in the cycle that req_valid marks a synchronized change of the toggle."
