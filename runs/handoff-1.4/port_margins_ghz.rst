Port margins and clock figures
==============================

Timed on the hand-off netlist, SPEF and SDC of each level in ``build/work_handoff/views_ghz``, the die
with its partitions' timing views of the same corner, one mode and corner a session.
Setup is read at SS and hold at FF, in the functional mode unless a row names the shift
mode. Slacks include the clock uncertainty and are in ps. A margin marked SRAM starts or
ends on an SRAM pin, whose timing view is typical only, so it is an estimate. The
insertion delays are the rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of
each level's timing views at an input slew of 20 ps. The mean arrival is the
mean of the midpoint of the early and late clock arrival at the registers, with a
``BUFx4_ASAP7_75t_L`` driving the clock pin.

Base revision
-------------

Clocks
~~~~~~

============  =========  ========  ============  ===============  ===============  =============
Clock         Pin        Period    Uncertainty   Insertion at SS  Insertion at FF  Mean arrival
                                   setup / hold  (ps)             (ps)             SS / FF (ps)
============  =========  ========  ============  ===============  ===============  =============
``clk_core``  north, M5  1.000 ns  30 / 10 ps    314.9 to 358.0   196.3 to 227.0   342.5 / 214.3
``clk_d2d``   west, M4   1.000 ns  30 / 10 ps    92.1 to 103.6    53.3 to 64.6     106.7 / 64.2
``clk_reg``   east, M4   10.0 ns   300 / 10 ps   67.2 to 73.1     43.0 to 46.7     72.6 / 44.8
============  =========  ========  ============  ===============  ===============  =============

The mean arrival is taken over the die's own registers, 2261 (``clk_core``), 223 (``clk_d2d``), 88 (``clk_reg``).

=========  ===============  ===============  =============
Partition  Insertion at SS  Insertion at FF  Mean arrival
           (ps)             (ps)             SS / FF (ps)
=========  ===============  ===============  =============
slice      109.7 to 126.9   68.0 to 84.1     125.3 / 78.9
lease      171.9 to 195.6   95.9 to 116.6    194.8 / 108.6
=========  ===============  ===============  =============

Port budgets
~~~~~~~~~~~~

=================  =====  ========================================  ============  ==============  =============
Interface          Edge   Clock                                     Outside (ps)  Setup, SS (ps)  Hold, FF (ps)
=================  =====  ========================================  ============  ==============  =============
admission in       south  ``clk_core``                              500           +63.2           +11.4
admission out      south  ``clk_core``                              450           +220.0          +45.8
release in         north  ``clk_core``                              450           +219.7          +18.4
die-to-die in      west   ``clk_d2d``                               500           +311.9          +17.1
die-to-die out     west   ``clk_d2d``                               500           +239.0          +56.2
register port in   east   ``clk_reg``                               5,500         +4,059.8        +16.7
register port out  east   ``clk_reg``                               5,500         +4,001.2        +55.8
scan in, shift     east   ``clk_core`` / ``clk_d2d`` / ``clk_reg``  3,000         +5,919.0        +18.9
scan out, shift    east   ``clk_core`` / ``clk_d2d`` / ``clk_reg``  3,000         +5,732.9        +83.5
=================  =====  ========================================  ============  ==============  =============

The reset pins have no hold check. Their thinnest setup margin at SS is +859.2 ps (``rst_core_n``), against the bound of one period of their own clock.

===================  ============  ===============  ====================  =====
Partition interface  Outside (ps)  Setup, SS (ps)   Hold, FF (ps)         Level
===================  ============  ===============  ====================  =====
admission in         560           +63.7            +15.2                 slice
admission out        510           +200.5           +48.9                 slice
release in           510           +259.5           +10.8                 slice
ring in / out        400           +62.2 / +210.9   +12.9 / +52.0         slice
broadcast in / out   400           +64.2 / +167.2   +16.6 / +68.3         slice
``rst_core_n``       400           +53.4            +39.8 (SRAM)          slice
``slice_id``         400           +404.0           +17.7                 slice
scan in / out        400           +394.8 / +138.2  +13.8 / +122.5        slice
ring in / out        400           +123.1 / +206.1  +9.3 / +51.9          lease
broadcast in / out   400           +43.6 / +104.4   +40.6 (SRAM) / +83.2  lease
gateway in / out     400           +268.5 / +205.0  +4.7 / +53.0          lease
``rst_core_n``       400           +62.9            +31.0                 lease
``die_id``           400           +399.3           +10.3                 lease
scan in / out        400           +398.1 / +142.3  +6.1 / +113.0         lease
===================  ============  ===============  ====================  =====

The ports that set each margin, and the far end of the path (the endpoint of an input's
path, the startpoint of an output's), are these:

.. list-table::
   :header-rows: 1

   * - Interface
     - Level
     - Setup at SS
     - Hold at FF
   * - admission in
     - die
     - ``adm_req_data[6]`` to ``u_slice0/adm_req_data[6]``, partition
     - ``adm_req_data[84]`` to ``u_slice2/adm_req_data[4]``, partition
   * - admission out
     - die
     - ``adm_req_ready[2]`` to ``u_slice2/adm_req_ready``, partition
     - ``adm_rsp_tag[14]`` to ``u_slice0/adm_rsp_tag[14]``, partition
   * - release in
     - die
     - ``rel_data[62]`` to ``u_slice3/rel_data[14]``, partition
     - ``rel_data[63]`` to ``u_slice3/rel_data[15]``, partition
   * - die-to-die in
     - die
     - ``d2d_rx_flit[51]`` to ``u_gateway.rx_flit_q[51]$_DFF_P_/D``, cell
     - ``d2d_rx_flit[21]`` to ``u_gateway.rx_flit_q[21]$_DFF_P_/D``, cell
   * - die-to-die out
     - die
     - ``d2d_tx_flit[15]`` to ``u_gateway.d2d_tx_flit[15]$_DFF_P_/QN``, cell
     - ``d2d_tx_flit[47]`` to ``u_gateway.d2d_tx_flit[47]$_DFF_P_/QN``, cell
   * - register port in
     - die
     - ``reg_wdata[26]`` to ``u_reg_port.wdata_q[26]$_DFF_P_/D``, cell
     - ``reg_addr[14]`` to ``u_reg_port.addr_q[14]$_DFF_P_/D``, cell
   * - register port out
     - die
     - ``reg_rdata[27]`` to ``u_reg_port.rdata_q[27]$_DFFE_PP_/QN``, cell
     - ``reg_rdata[1]`` to ``u_reg_port.rdata_q[1]$_DFFE_PP_/QN``, cell
   * - scan in, shift
     - die
     - ``scan_in[28]`` to ``u_lease/scan_in[4]``, partition
     - ``scan_in[22]`` to ``u_slice3/scan_in[4]``, partition
   * - scan out, shift
     - die
     - ``scan_out[28]`` to ``u_lease/scan_out[4]``, partition
     - ``scan_out[30]`` to ``u_station_slice3.u_tx_fifo.entry_q[0][37]$_SDFFE_PP0P_/QN``, cell
   * - admission in
     - slice
     - ``adm_req_data[8]`` to ``u_admit_input.a1_bank[0]$_SDFFE_PP0P_/D``, cell
     - ``adm_req_data[12]`` to ``u_admit_input.a1_pool[3]$_SDFFE_PP0P_/D``, cell
   * - admission out
     - slice
     - ``adm_req_ready`` to ``u_admit_input.adm_req_ready$_SDFF_PP0_/QN``, cell
     - ``adm_rsp_tag[6]`` to ``u_admit_input.adm_rsp_tag[6]$_SDFF_PP0_/QN``, cell
   * - release in
     - slice
     - ``rel_data[14]`` to ``u_release_buffer.release_count[1]$_SDFF_PP0_/D``, cell
     - ``rel_valid`` to ``u_release_buffer.release_valid$_SDFF_PP0_/D``, cell
   * - ring in
     - slice
     - ``ring_rx_msg[28]`` to ``u_lease_agent.ledger_room$_SDFF_PP1_/D``, cell
     - ``ring_rx_msg[30]`` to ``u_lease_agent.message_pool[2]$_SDFFE_PP0P_/D``, cell
   * - ring out
     - slice
     - ``ring_tx_msg[29]`` to ``u_lease_agent.ring_tx_msg[29]$_SDFFE_PP0P_/QN``, cell
     - ``ring_tx_msg[35]`` to ``u_lease_agent.ring_tx_msg[35]$_SDFFE_PP0P_/QN``, cell
   * - broadcast in
     - slice
     - ``cfg_req_addr[4]`` to ``u_regs.cfg_rsp_rdata[9]$_SDFF_PP0_/D``, cell
     - ``cfg_req_wdata[29]`` to ``u_regs.record_wdata[29]$_SDFFE_PP0P_/D``, cell
   * - broadcast out
     - slice
     - ``cfg_rsp_rdata[18]`` to ``u_regs.cfg_rsp_rdata[18]$_SDFF_PP0_/QN``, cell
     - ``cfg_rsp_rdata[26]`` to ``u_regs.cfg_rsp_rdata[26]$_SDFF_PP0_/QN``, cell
   * - ``rst_core_n``
     - slice
     - ``rst_core_n`` to ``u_regs.admitted_cells[31]$_SDFFE_PP0P_/D``, cell
     - ``rst_core_n`` to ``g_bank[2].u_record_pipe.u_bank.u_macro/waddr_in[5]``, sram
   * - ``slice_id``
     - slice
     - ``slice_id[0]`` to ``slice_number[0]$_DFF_P_/D``, cell
     - ``slice_id[1]`` to ``slice_number[1]$_DFF_P_/D``, cell
   * - scan in
     - slice
     - ``scan_in[3]`` to ``u_regs.ledger_read_word[6]$_SDFFE_PP0P_/SI``, cell
     - ``scan_in[5]`` to ``u_lease_agent.ring_tx_msg[36]$_SDFFE_PP0P_/SI``, cell
   * - scan out
     - slice
     - ``scan_out[1]`` to ``g_bank[0].u_record_pipe.written_record[54]$_SDFF_PP0_/QN``, cell
     - ``scan_out[3]`` to ``u_release_buffer.older[14]$_SDFFE_PP0P_/QN``, cell
   * - ring in
     - lease
     - ``ring_rx_msg[31]`` to ``u_engine.pair_select[0]$_SDFFE_PP0P_/D``, cell
     - ``ring_rx_msg[12]`` to ``u_engine.msg_value[12]$_SDFFE_PP0P_/D``, cell
   * - ring out
     - lease
     - ``ring_tx_msg[30]`` to ``u_engine.ring_tx_msg[30]$_SDFFE_PP0P_/QN``, cell
     - ``ring_tx_msg[1]`` to ``u_engine.ring_tx_msg[1]$_SDFFE_PP0P_/QN``, cell
   * - broadcast in
     - lease
     - ``cfg_req_addr[5]`` to ``u_regs.cfg_rsp_rdata[5]$_SDFF_PP0_/D``, cell
     - ``cfg_req_addr[9]`` to ``u_estimate.g_bank[3].u_ram.u_macro/ce_in``, sram
   * - broadcast out
     - lease
     - ``cfg_rsp_rdata[25]`` to ``u_regs.cfg_rsp_rdata[25]$_SDFF_PP0_/QN``, cell
     - ``cfg_rsp_rdata[28]`` to ``u_regs.cfg_rsp_rdata[28]$_SDFF_PP0_/QN``, cell
   * - gateway in
     - lease
     - ``gw_rx_valid`` to ``u_estimate.hold_value[14]$_SDFFE_PP0P_/D``, cell
     - ``gw_rx_flit[2]`` to ``u_estimate.hold_value[2]$_SDFFE_PP0P_/D``, cell
   * - gateway out
     - lease
     - ``gw_tx_flit[13]`` to ``u_report.gw_tx_flit[13]$_SDFFE_PP0P_/QN``, cell
     - ``gw_tx_flit[43]`` to ``u_report.gw_tx_flit[43]$_SDFFE_PP0P_/QN``, cell
   * - ``rst_core_n``
     - lease
     - ``rst_core_n`` to ``u_regs.cfg_rsp_rdata[21]$_SDFF_PP0_/D``, cell
     - ``rst_core_n`` to ``u_engine.revoke_out[5]$_SDFFE_PP0P_/D``, cell
   * - ``die_id``
     - lease
     - ``die_id[0]`` to ``die_q[0]$_SDFF_PP0_/D``, cell
     - ``die_id[1]`` to ``die_q[1]$_SDFF_PP0_/D``, cell
   * - scan in
     - lease
     - ``scan_in[2]`` to ``u_engine.revoke_start[1069]$_SDFFE_PP0P_/SI``, cell
     - ``scan_in[3]`` to ``u_engine.revoke_start[930]$_SDFFE_PP0P_/SI``, cell
   * - scan out
     - lease
     - ``scan_out[2]`` to ``u_report.gw_tx_flit[18]$_SDFFE_PP0P_/QN``, cell
     - ``scan_out[5]`` to ``u_free_map.free_bits[233]$_SDFFE_PP1P_/QN``, cell

The 5 thinnest hold margins at FF in the functional mode, by port:

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Hold, FF (ps)
     - Far end
     - Kind
   * - die
     - ``adm_req_data[84]``
     - +11.4
     - ``u_slice2/adm_req_data[4]``
     - partition
   * - die
     - ``adm_req_data[44]``
     - +11.7
     - ``u_slice1/adm_req_data[4]``
     - partition
   * - die
     - ``adm_req_data[124]``
     - +13.9
     - ``u_slice3/adm_req_data[4]``
     - partition
   * - die
     - ``adm_req_data[86]``
     - +16.3
     - ``u_slice2/adm_req_data[6]``
     - partition
   * - die
     - ``adm_req_data[46]``
     - +16.6
     - ``u_slice1/adm_req_data[6]``
     - partition
   * - slice
     - ``rel_valid``
     - +10.8
     - ``u_release_buffer.release_valid$_SDFF_PP0_/D``
     - cell
   * - slice
     - ``rel_data[12]``
     - +11.3
     - ``u_release_buffer.release_pool[3]$_SDFF_PP0_/D``
     - cell
   * - slice
     - ``ring_rx_msg[30]``
     - +12.9
     - ``u_lease_agent.message_pool[2]$_SDFFE_PP0P_/D``
     - cell
   * - slice
     - ``ring_rx_msg[40]``
     - +13.0
     - ``u_lease_agent.message_kind[1]$_SDFFE_PP0P_/D``
     - cell
   * - slice
     - ``rel_data[4]``
     - +13.4
     - ``u_release_buffer.release_queue[4]$_SDFF_PP0_/D``
     - cell
   * - lease
     - ``gw_rx_flit[2]``
     - +4.7
     - ``u_estimate.hold_value[2]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``gw_rx_flit[55]``
     - +4.8
     - ``u_estimate.hold_pool[3]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``gw_rx_flit[56]``
     - +5.2
     - ``u_estimate.hold_pool[4]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``gw_rx_flit[3]``
     - +5.4
     - ``u_estimate.hold_value[3]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``gw_rx_flit[52]``
     - +5.4
     - ``u_estimate.hold_pool[0]$_SDFFE_PP0P_/D``
     - cell

Ports of a timed interface without a path of their own:

* slice, func: 25 ports of ``ring_rx_msg`` have no hold path (unloaded), for example ``ring_rx_msg[0]``.
* slice, func: 25 ports of ``ring_rx_msg`` have no setup path (unloaded), for example ``ring_rx_msg[0]``.
* lease, func: 34 ports of ``gw_rx_flit`` have no hold path (unloaded), for example ``gw_rx_flit[18]``.
* lease, func: 3 ports of ``ring_rx_msg`` have no hold path (unloaded), for example ``ring_rx_msg[36]``.
* lease, func: 34 ports of ``gw_rx_flit`` have no setup path (unloaded), for example ``gw_rx_flit[18]``.
* lease, func: 3 ports of ``ring_rx_msg`` have no setup path (unloaded), for example ``ring_rx_msg[36]``.

Stepping B
----------

Clocks
~~~~~~

============  =========  ========  ============  ===============  ===============  =============
Clock         Pin        Period    Uncertainty   Insertion at SS  Insertion at FF  Mean arrival
                                   setup / hold  (ps)             (ps)             SS / FF (ps)
============  =========  ========  ============  ===============  ===============  =============
``clk_core``  north, M5  1.000 ns  30 / 10 ps    314.9 to 358.0   196.3 to 227.0   342.5 / 214.3
``clk_d2d``   west, M4   1.000 ns  30 / 10 ps    92.1 to 103.6    53.3 to 64.6     106.7 / 64.2
``clk_reg``   east, M4   10.0 ns   300 / 10 ps   67.2 to 73.1     43.0 to 46.7     72.6 / 44.8
============  =========  ========  ============  ===============  ===============  =============

The mean arrival is taken over the die's own registers, 2261 (``clk_core``), 223 (``clk_d2d``), 88 (``clk_reg``).

=========  ===============  ===============  =============
Partition  Insertion at SS  Insertion at FF  Mean arrival
           (ps)             (ps)             SS / FF (ps)
=========  ===============  ===============  =============
slice      109.7 to 127.0   68.0 to 84.2     125.5 / 79.0
lease      171.9 to 195.6   95.9 to 116.6    194.8 / 108.6
=========  ===============  ===============  =============

Port budgets
~~~~~~~~~~~~

=================  =====  ========================================  ============  ==============  =============
Interface          Edge   Clock                                     Outside (ps)  Setup, SS (ps)  Hold, FF (ps)
=================  =====  ========================================  ============  ==============  =============
admission in       south  ``clk_core``                              500           +60.3           +11.4
admission out      south  ``clk_core``                              450           +219.9          +45.9
release in         north  ``clk_core``                              450           +220.0          +18.2
die-to-die in      west   ``clk_d2d``                               500           +311.9          +17.1
die-to-die out     west   ``clk_d2d``                               500           +239.0          +56.2
register port in   east   ``clk_reg``                               5,500         +4,059.8        +16.7
register port out  east   ``clk_reg``                               5,500         +4,001.2        +55.8
scan in, shift     east   ``clk_core`` / ``clk_d2d`` / ``clk_reg``  3,000         +5,919.0        +18.8
scan out, shift    east   ``clk_core`` / ``clk_d2d`` / ``clk_reg``  3,000         +5,732.9        +83.5
=================  =====  ========================================  ============  ==============  =============

The reset pins have no hold check. Their thinnest setup margin at SS is +859.2 ps (``rst_core_n``), against the bound of one period of their own clock.

===================  ============  ===============  ====================  =====
Partition interface  Outside (ps)  Setup, SS (ps)   Hold, FF (ps)         Level
===================  ============  ===============  ====================  =====
admission in         560           +64.0            +15.3                 slice
admission out        510           +205.6           +51.5                 slice
release in           510           +260.0           +10.7                 slice
ring in / out        400           +64.5 / +211.2   +12.9 / +51.9         slice
broadcast in / out   400           +51.8 / +167.6   +17.1 / +70.9         slice
``rst_core_n``       400           +53.7            +39.7 (SRAM)          slice
``slice_id``         400           +404.3           +17.6                 slice
scan in / out        400           +395.2 / +143.4  +13.7 / +119.4        slice
ring in / out        400           +123.1 / +206.1  +9.3 / +51.9          lease
broadcast in / out   400           +43.6 / +104.4   +40.6 (SRAM) / +83.2  lease
gateway in / out     400           +268.5 / +205.0  +4.7 / +53.0          lease
``rst_core_n``       400           +62.9            +31.0                 lease
``die_id``           400           +399.3           +10.3                 lease
scan in / out        400           +398.1 / +142.3  +6.1 / +113.0         lease
===================  ============  ===============  ====================  =====

The ports that set each margin, and the far end of the path (the endpoint of an input's
path, the startpoint of an output's), are these:

.. list-table::
   :header-rows: 1

   * - Interface
     - Level
     - Setup at SS
     - Hold at FF
   * - admission in
     - die
     - ``adm_req_data[41]`` to ``u_slice1/adm_req_data[1]``, partition
     - ``adm_req_data[84]`` to ``u_slice2/adm_req_data[4]``, partition
   * - admission out
     - die
     - ``adm_req_ready[2]`` to ``u_slice2/adm_req_ready``, partition
     - ``adm_rsp_tag[14]`` to ``u_slice0/adm_rsp_tag[14]``, partition
   * - release in
     - die
     - ``rel_data[62]`` to ``u_slice3/rel_data[14]``, partition
     - ``rel_data[63]`` to ``u_slice3/rel_data[15]``, partition
   * - die-to-die in
     - die
     - ``d2d_rx_flit[51]`` to ``u_gateway.rx_flit_q[51]$_DFF_P_/D``, cell
     - ``d2d_rx_flit[21]`` to ``u_gateway.rx_flit_q[21]$_DFF_P_/D``, cell
   * - die-to-die out
     - die
     - ``d2d_tx_flit[15]`` to ``u_gateway.d2d_tx_flit[15]$_DFF_P_/QN``, cell
     - ``d2d_tx_flit[47]`` to ``u_gateway.d2d_tx_flit[47]$_DFF_P_/QN``, cell
   * - register port in
     - die
     - ``reg_wdata[26]`` to ``u_reg_port.wdata_q[26]$_DFF_P_/D``, cell
     - ``reg_addr[14]`` to ``u_reg_port.addr_q[14]$_DFF_P_/D``, cell
   * - register port out
     - die
     - ``reg_rdata[27]`` to ``u_reg_port.rdata_q[27]$_DFFE_PP_/QN``, cell
     - ``reg_rdata[1]`` to ``u_reg_port.rdata_q[1]$_DFFE_PP_/QN``, cell
   * - scan in, shift
     - die
     - ``scan_in[28]`` to ``u_lease/scan_in[4]``, partition
     - ``scan_in[22]`` to ``u_slice3/scan_in[4]``, partition
   * - scan out, shift
     - die
     - ``scan_out[28]`` to ``u_lease/scan_out[4]``, partition
     - ``scan_out[30]`` to ``u_station_slice3.u_tx_fifo.entry_q[0][37]$_SDFFE_PP0P_/QN``, cell
   * - admission in
     - slice
     - ``adm_req_data[8]`` to ``u_admit_input.a1_bank[0]$_SDFFE_PP0P_/D``, cell
     - ``adm_req_data[11]`` to ``u_admit_input.a1_pool[2]$_SDFFE_PP0P_/D``, cell
   * - admission out
     - slice
     - ``adm_req_ready`` to ``u_admit_input.adm_req_ready$_SDFF_PP0_/QN``, cell
     - ``adm_rsp_tag[6]`` to ``u_admit_input.adm_rsp_tag[6]$_SDFF_PP0_/QN``, cell
   * - release in
     - slice
     - ``rel_data[14]`` to ``u_release_buffer.release_count[1]$_SDFF_PP0_/D``, cell
     - ``rel_valid`` to ``u_release_buffer.release_valid$_SDFF_PP0_/D``, cell
   * - ring in
     - slice
     - ``ring_rx_msg[28]`` to ``u_lease_agent.ledger_room$_SDFF_PP1_/D``, cell
     - ``ring_rx_msg[40]`` to ``u_lease_agent.message_kind[1]$_SDFFE_PP0P_/D``, cell
   * - ring out
     - slice
     - ``ring_tx_msg[29]`` to ``u_lease_agent.ring_tx_msg[29]$_SDFFE_PP0P_/QN``, cell
     - ``ring_tx_msg[35]`` to ``u_lease_agent.ring_tx_msg[35]$_SDFFE_PP0P_/QN``, cell
   * - broadcast in
     - slice
     - ``cfg_req_addr[4]`` to ``u_regs.cfg_rsp_rdata[30]$_SDFF_PP0_/D``, cell
     - ``cfg_req_wdata[5]`` to ``u_regs.record_wdata[5]$_SDFFE_PP0P_/D``, cell
   * - broadcast out
     - slice
     - ``cfg_rsp_rdata[18]`` to ``u_regs.cfg_rsp_rdata[18]$_SDFF_PP0_/QN``, cell
     - ``cfg_rsp_rdata[26]`` to ``u_regs.cfg_rsp_rdata[26]$_SDFF_PP0_/QN``, cell
   * - ``rst_core_n``
     - slice
     - ``rst_core_n`` to ``u_regs.admitted_cells[31]$_SDFFE_PP0P_/D``, cell
     - ``rst_core_n`` to ``g_bank[2].u_record_pipe.u_bank.u_macro/waddr_in[5]``, sram
   * - ``slice_id``
     - slice
     - ``slice_id[0]`` to ``slice_number[0]$_DFF_P_/D``, cell
     - ``slice_id[1]`` to ``slice_number[1]$_DFF_P_/D``, cell
   * - scan in
     - slice
     - ``scan_in[3]`` to ``u_regs.ledger_read_word[6]$_SDFFE_PP0P_/SI``, cell
     - ``scan_in[5]`` to ``u_lease_agent.ring_tx_msg[36]$_SDFFE_PP0P_/SI``, cell
   * - scan out
     - slice
     - ``scan_out[1]`` to ``g_bank[0].u_record_pipe.written_record[54]$_SDFF_PP0_/QN``, cell
     - ``scan_out[3]`` to ``u_release_buffer.older[14]$_SDFFE_PP0P_/QN``, cell
   * - ring in
     - lease
     - ``ring_rx_msg[31]`` to ``u_engine.pair_select[0]$_SDFFE_PP0P_/D``, cell
     - ``ring_rx_msg[12]`` to ``u_engine.msg_value[12]$_SDFFE_PP0P_/D``, cell
   * - ring out
     - lease
     - ``ring_tx_msg[30]`` to ``u_engine.ring_tx_msg[30]$_SDFFE_PP0P_/QN``, cell
     - ``ring_tx_msg[1]`` to ``u_engine.ring_tx_msg[1]$_SDFFE_PP0P_/QN``, cell
   * - broadcast in
     - lease
     - ``cfg_req_addr[5]`` to ``u_regs.cfg_rsp_rdata[5]$_SDFF_PP0_/D``, cell
     - ``cfg_req_addr[9]`` to ``u_estimate.g_bank[3].u_ram.u_macro/ce_in``, sram
   * - broadcast out
     - lease
     - ``cfg_rsp_rdata[25]`` to ``u_regs.cfg_rsp_rdata[25]$_SDFF_PP0_/QN``, cell
     - ``cfg_rsp_rdata[28]`` to ``u_regs.cfg_rsp_rdata[28]$_SDFF_PP0_/QN``, cell
   * - gateway in
     - lease
     - ``gw_rx_valid`` to ``u_estimate.hold_value[14]$_SDFFE_PP0P_/D``, cell
     - ``gw_rx_flit[2]`` to ``u_estimate.hold_value[2]$_SDFFE_PP0P_/D``, cell
   * - gateway out
     - lease
     - ``gw_tx_flit[13]`` to ``u_report.gw_tx_flit[13]$_SDFFE_PP0P_/QN``, cell
     - ``gw_tx_flit[43]`` to ``u_report.gw_tx_flit[43]$_SDFFE_PP0P_/QN``, cell
   * - ``rst_core_n``
     - lease
     - ``rst_core_n`` to ``u_regs.cfg_rsp_rdata[21]$_SDFF_PP0_/D``, cell
     - ``rst_core_n`` to ``u_engine.revoke_out[5]$_SDFFE_PP0P_/D``, cell
   * - ``die_id``
     - lease
     - ``die_id[0]`` to ``die_q[0]$_SDFF_PP0_/D``, cell
     - ``die_id[1]`` to ``die_q[1]$_SDFF_PP0_/D``, cell
   * - scan in
     - lease
     - ``scan_in[2]`` to ``u_engine.revoke_start[1069]$_SDFFE_PP0P_/SI``, cell
     - ``scan_in[3]`` to ``u_engine.revoke_start[930]$_SDFFE_PP0P_/SI``, cell
   * - scan out
     - lease
     - ``scan_out[2]`` to ``u_report.gw_tx_flit[18]$_SDFFE_PP0P_/QN``, cell
     - ``scan_out[5]`` to ``u_free_map.free_bits[233]$_SDFFE_PP1P_/QN``, cell

The 5 thinnest hold margins at FF in the functional mode, by port:

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Hold, FF (ps)
     - Far end
     - Kind
   * - die
     - ``adm_req_data[84]``
     - +11.4
     - ``u_slice2/adm_req_data[4]``
     - partition
   * - die
     - ``adm_req_data[44]``
     - +11.6
     - ``u_slice1/adm_req_data[4]``
     - partition
   * - die
     - ``adm_req_data[124]``
     - +13.8
     - ``u_slice3/adm_req_data[4]``
     - partition
   * - die
     - ``adm_req_data[86]``
     - +16.3
     - ``u_slice2/adm_req_data[6]``
     - partition
   * - die
     - ``adm_req_data[46]``
     - +16.5
     - ``u_slice1/adm_req_data[6]``
     - partition
   * - slice
     - ``rel_valid``
     - +10.7
     - ``u_release_buffer.release_valid$_SDFF_PP0_/D``
     - cell
   * - slice
     - ``rel_data[12]``
     - +11.3
     - ``u_release_buffer.release_pool[3]$_SDFF_PP0_/D``
     - cell
   * - slice
     - ``ring_rx_msg[40]``
     - +12.9
     - ``u_lease_agent.message_kind[1]$_SDFFE_PP0P_/D``
     - cell
   * - slice
     - ``scan_in[5]``
     - +13.7
     - ``u_lease_agent.ring_tx_msg[36]$_SDFFE_PP0P_/SI``
     - cell
   * - slice
     - ``rel_data[13]``
     - +14.2
     - ``u_release_buffer.release_pool[4]$_SDFF_PP0_/D``
     - cell
   * - lease
     - ``gw_rx_flit[2]``
     - +4.7
     - ``u_estimate.hold_value[2]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``gw_rx_flit[55]``
     - +4.8
     - ``u_estimate.hold_pool[3]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``gw_rx_flit[56]``
     - +5.2
     - ``u_estimate.hold_pool[4]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``gw_rx_flit[3]``
     - +5.4
     - ``u_estimate.hold_value[3]$_SDFFE_PP0P_/D``
     - cell
   * - lease
     - ``gw_rx_flit[52]``
     - +5.4
     - ``u_estimate.hold_pool[0]$_SDFFE_PP0P_/D``
     - cell

Ports of a timed interface without a path of their own:

* slice, func: 25 ports of ``ring_rx_msg`` have no hold path (unloaded), for example ``ring_rx_msg[0]``.
* slice, func: 25 ports of ``ring_rx_msg`` have no setup path (unloaded), for example ``ring_rx_msg[0]``.
* lease, func: 34 ports of ``gw_rx_flit`` have no hold path (unloaded), for example ``gw_rx_flit[18]``.
* lease, func: 3 ports of ``ring_rx_msg`` have no hold path (unloaded), for example ``ring_rx_msg[36]``.
* lease, func: 34 ports of ``gw_rx_flit`` have no setup path (unloaded), for example ``gw_rx_flit[18]``.
* lease, func: 3 ports of ``ring_rx_msg`` have no setup path (unloaded), for example ``ring_rx_msg[36]``.

Stepping B against the base
---------------------------

Figures that differ by 0.1 ps or more:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Base
     - Stepping B
     - Change
   * - die
     - admission in, setup
     - +63.2
     - +60.3
     - -2.9
   * - die
     - release in, setup
     - +219.7
     - +220.0
     - +0.3
   * - die
     - release in, hold
     - +18.4
     - +18.2
     - -0.2
   * - slice
     - admission in, setup
     - +63.7
     - +64.0
     - +0.3
   * - slice
     - admission out, setup
     - +200.5
     - +205.6
     - +5.1
   * - slice
     - admission out, hold
     - +48.9
     - +51.5
     - +2.6
   * - slice
     - release in, setup
     - +259.5
     - +260.0
     - +0.5
   * - slice
     - ring in, setup
     - +62.2
     - +64.5
     - +2.3
   * - slice
     - ring out, setup
     - +210.9
     - +211.2
     - +0.3
   * - slice
     - broadcast in, setup
     - +64.2
     - +51.8
     - -12.4
   * - slice
     - broadcast in, hold
     - +16.6
     - +17.1
     - +0.4
   * - slice
     - broadcast out, setup
     - +167.2
     - +167.6
     - +0.3
   * - slice
     - broadcast out, hold
     - +68.3
     - +70.9
     - +2.6
   * - slice
     - ``rst_core_n``, setup
     - +53.4
     - +53.7
     - +0.3
   * - slice
     - ``slice_id``, setup
     - +404.0
     - +404.3
     - +0.3
   * - slice
     - scan in, setup
     - +394.8
     - +395.2
     - +0.3
   * - slice
     - scan out, setup
     - +138.2
     - +143.4
     - +5.1
   * - slice
     - scan out, hold
     - +122.5
     - +119.4
     - -3.1
   * - slice
     - ``clk_core`` mean arrival at SS
     - 125.3
     - 125.5
     - +0.2
