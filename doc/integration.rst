Integration notes
=================

Ajloun-HDR is delivered as one hard macro, ``ajloun_hdr``, for the ISP
column. You place it at the end of the column, with its north edge against
the raw front end and tone mapper channel, and two copies serve the two
sensor pipes. This page gives what you need to connect, time and power it.

Views
-----

``make views`` writes the hand-off set into ``build/ajloun_hdr/views/``:

=====================  =====================================================
File                   Contents
=====================  =====================================================
ajloun_hdr.gds         layout, with the SRAM macros and cells merged
ajloun_hdr.lef         abstract, pins on M4 and M5, supply pins on M9
ajloun_hdr_SS.lib      timing model at SS, 0.63 V, 100 C
ajloun_hdr_FF.lib      timing model at FF
ajloun_hdr.v           routed netlist
ajloun_hdr.spef        parasitics of the routed design
ajloun_hdr_func.sdc    functional constraints
ajloun_hdr_shift.sdc   scan shift constraints
=====================  =====================================================

The SRAM views of the kit are typical only, so every figure that depends on
them, in the Liberty views as elsewhere, is an estimate.

Pins
----

All three streams are on the north edge, in the neighbour's frozen order from
the west: ``wgt_*``, ``raw_*`` and ``hdr_*``. Inside each interface the pins
run west to east as ``tdata`` bit 0 upward, then ``tlast``, ``tuser``,
``tvalid`` and ``tready``. The register port, both clocks, both resets and
the scan pins are on the west edge, with ``clk`` at mid-height. The ports and
registers are described in :doc:`interface`.

Clocks and resets
-----------------

``clk`` (941 ps) and ``cfg_clk`` (4 ns) are asynchronous to each other. You
can drive ``rst_n`` and ``cfg_rst_n`` from any source, because each is
synchronized inside the block. Each reset acts on its own domain alone, so the
register port stays usable while the core is held in reset.

Port timing
-----------

Every port except ``hdr_tready`` is registered at the pin. The budgets below
are the time that the outside logic uses, counted from the mean clock arrival
at the block's registers, with a BUFx2_ASAP7_75t_L driver and a 6 fF load.

=================  =========  ===========================================
Interface          Clock      Input and output budget
=================  =========  ===========================================
wgt_*              clk        470 ps
raw_*              clk        380 ps
hdr_*              clk        420 ps
reg_*              cfg_clk    1.8 ns
scan_*             both       50% of the shift period
=================  =========  ===========================================

``hdr_tready`` drives the load enable of the HDR output register directly,
so its 420 ps budget includes the path to that register's enable.

Power
-----

The supply pins are on M9. The static IR-drop limit of the macro is 3% of the
supply on each rail at SS, taking 1.5 mW for each 256x64 SRAM and 3 mW for
each 64x256 SRAM. The drop of the chip's own grid above M9 adds to that of
the macro, so the chip's budget must leave room for both.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted
at 100 MHz with ``scan_en`` high. Chain 15 starts with the configuration
domain's flops behind a lockup latch. Clock gates pass the clock while
``scan_en`` is high. The four flops of the two reset synchronizers are not in
any chain.
