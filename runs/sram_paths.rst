SRAM and BIST paths after the clock tree
========================================

Figures are from the clock tree stage of ``nb10_signoff`` pass 2 (commit
3a7f163), with estimated parasitics, one corner a session, 5% OCV and the
mode constraints. The stage writes them to ``5_cts_sram_slow.rpt``,
``5_cts_sram_fast.rpt`` and ``5_cts_sram_clock.rpt`` in the build's reports.
The extracted figures of sign-off's timing check are in the run record.

Each SRAM clock pin is clocked ahead of its bank's registers, so that the
address, data and mask inputs meet the macro's input hold. The lead at the
slow corner is 0.88 to 1.19 ns:

.. list-table::
   :header-rows: 1

   * - Bank
     - SRAM clock (ns)
     - Earliest driving register (ns)
     - Lead (ns)
   * - 0
     - 1.477
     - 2.634
     - 1.157
   * - 1
     - 1.574
     - 2.643
     - 1.069
   * - 2
     - 1.586
     - 2.705
     - 1.119
   * - 3
     - 1.477
     - 2.665
     - 1.188
   * - 4
     - 1.515
     - 2.702
     - 1.187
   * - 5
     - 1.544
     - 2.675
     - 1.131
   * - 6
     - 1.577
     - 2.641
     - 1.064
   * - 7
     - 1.587
     - 2.682
     - 1.095
   * - 8
     - 1.662
     - 2.713
     - 1.051
   * - 9
     - 1.822
     - 2.700
     - 0.878

.. list-table::
   :header-rows: 1

   * - Path
     - Mode
     - Slow corner slack (ns)
     - Fast corner slack (ns)
   * - Register to SRAM input, hold
     - func
     - +0.445
     - +0.201
   * - SRAM read into the capture register, setup
     - func
     - +1.861
     - +7.520
   * - BIST read into the capture register, setup
     - bist
     - +1.861
     - +7.520
   * - Register to SRAM input, hold
     - bist
     - +0.445
     - +0.201

The worst SRAM input hold path at the fast corner::

  clkbuf_4_8__f_u_core.gen_bank[8].u_bank.u_write_gate.gated_clk/X    1.240
  u_core.gen_bank[8].u_bank.write_data[34]_reg/Q                      1.395
  u_core.gen_bank[8].u_bank.u_memory.u_sram/A_DIN[34]                 1.395   data arrival
  clk_sram_u_core_gen_bank_8_u_bank_u_memory_u_sram_2/X               0.863
  u_core.gen_bank[8].u_bank.u_memory.u_sram/A_CLK                     0.864
  library hold time                                                   0.345
                                                                      0.201   slack (MET)

The worst SRAM read path at the slow corner, with the macro's 9.485 ns access
to ``A_DOUT``::

  u_core.gen_bank[9].u_bank.u_memory.u_sram/A_CLK                     1.822
  u_core.gen_bank[9].u_bank.u_memory.u_sram/A_DOUT[36]               11.307
  u_core.gen_bank[9].u_bank.capture[36]_reg/D                        11.307   data arrival
  u_core.gen_bank[9].u_bank.capture[36]_reg/CLK                      13.731
  library setup time                                                 -0.328
                                                                      1.861   slack (MET)

In ``bist`` the MBIST-active register is held high, which selects the BIST
port's address and data. ``A_CLK`` and ``A_BIST_CLK`` share one ungated net
per bank, so BIST reads land in the same capture registers with the same
clocks, and their worst paths are the ones above.
