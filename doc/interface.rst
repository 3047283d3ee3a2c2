=====================
Zurna-DBE interface
=====================

1 Ports
=======

Zurna-DBE takes the modulator codes on its west edge and returns the
corrected samples on its east edge, both on the core clock. The transmit bus
passes from north to south on clk_tx, and the register port sits on the
north edge on clk_cfg. The ports are listed below in the order of the RTL
module header. Each budget counts from the mean arrival of its clock at the
port registers. In rate A the core ports are timed to clk_a and in rate B to
clk_b, the divided clocks that the neighbours also use.

===============  ====  =====  ========  =============================================
Port             Dir   Width  Clock     Budget
===============  ====  =====  ========  =============================================
clk_a            in    1                period as in the specification, section 2.1
clk_b            in    1                period as in the specification, section 2.1
clk_tx           in    1                period as in the specification, section 2.1
clk_cfg          in    1                period as in the specification, section 2.1
clk_scan         in    1                period as in the specification, section 2.1
rst_core_n       in    1      async     minimum length as in the specification, section 8.1
rst_tx_n         in    1      async     minimum length as in the specification, section 8.1
rst_cfg_n        in    1      async     minimum length as in the specification, section 8.1
mod_q            in    64     core      valid 376 ps (A) or 533 ps (B) after the
                                        edge, held 40 ps
mod_j            in    96     core      as mod_q
smp_data         out   64     core      due 470 ps (A) or 667 ps (B) before the
                                        capturing edge, held 30 ps after it
smp_valid        out   4      core      as smp_data
tx_in_data       in    256    clk_tx    valid 450 ps after the edge, held 0 ps
tx_in_valid      in    1      clk_tx    as tx_in_data
tx_out_data      out   256    clk_tx    due 450 ps before the edge, held 0 ps
tx_out_valid     out   1      clk_tx    as tx_out_data
cfg_req          in    1      clk_cfg   valid 2.75 ns after the edge, held 0 ps
cfg_we           in    1      clk_cfg   as cfg_req
cfg_addr         in    8      clk_cfg   as cfg_req
cfg_wdata        in    32     clk_cfg   as cfg_req
cfg_ack          out   1      clk_cfg   due 2.75 ns before the edge, held 0 ps
cfg_rdata        out   32     clk_cfg   as cfg_ack
test_mode        in    1      static    held for the whole mode
scan_en          in    1      clk_scan  as in section 7
scan_in          in    16     clk_scan  as in section 7
scan_out         out   16     clk_scan  as in section 7
===============  ====  =====  ========  =============================================

The core ports carry four channels. The bit fields are given below for
channel c (0 to 3) and code k (0 to 3, 0 the oldest sampling edge).

=========================  =============================================================
Field                      Meaning
=========================  =============================================================
``mod_q[16c + 4k +: 4]``   quantizer code k of channel c, unsigned, 0 to 15
``mod_j[24c + 6k +: 6]``   jitter code k of channel c, two's complement, -32 to 31
``smp_data[16c +: 16]``    sample of channel c, two's complement
``smp_valid[c]``           high in the cycle in which channel c presents a valid sample
=========================  =============================================================

The transmit bus is a plain two-stage pipeline, so ``tx_out_data`` and
``tx_out_valid`` equal ``tx_in_data`` and ``tx_in_valid`` exactly two clk_tx
cycles earlier. test_mode is 1 only in scan test, where clk_scan drives every
scan flop and every reset synchronizer output is held inactive. scan_en is 0 in the
functional modes, and scan_out then carries no meaning.

The pins are placed in the order agreed with the neighbours, listed below.
North and south run west to east, and west and east run north to south. The
north and south edges hold the same number of evenly spread slots, so
``tx_in_data[i]`` lies straight above ``tx_out_data[i]``. The layout scripts
read this order from their pin-order file.

=====  ===========================================================================
Edge   Pins, in order
=====  ===========================================================================
North  tx_in_data[0:127]; clk_cfg, rst_cfg_n, cfg_req, cfg_we, cfg_addr, cfg_wdata,
       cfg_ack, cfg_rdata, rst_tx_n, clk_tx; tx_in_data[128:255], tx_in_valid
South  tx_out_data[0:127]; scan_in, test_mode, scan_en, clk_scan, scan_out;
       tx_out_data[128:255], tx_out_valid
West   channel 0 codes (mod_q, mod_j), channel 1 codes; clk_a, clk_b, rst_core_n;
       channel 2 codes, channel 3 codes
East   smp_data and smp_valid of channel 0, 1, 2, then 3
=====  ===========================================================================

2 Register port protocol
========================

The block samples ``cfg_req`` at every rising clk_cfg edge. When it sees
``cfg_req`` high and did not acknowledge in the previous cycle, it performs
the access at that edge and drives ``cfg_ack`` high for the following cycle,
with the read data on ``cfg_rdata`` for a read. The requester holds
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` with ``cfg_req`` until it samples
``cfg_ack`` high, and may present its next request in the following cycle.
The port never waits on the core clock, so every access takes the same two
cycles. A write followed by a read of the same register is shown below, edge
by edge.

======  ================================================  =====================================================
Edge    Requester, before the edge                        Block, at the edge and in the following cycle
======  ================================================  =====================================================
R1      cfg_req = 1, cfg_we = 1, address A, data D        writes D to A; cfg_ack = 1, cfg_rdata = 0
R2      holds the request, samples cfg_ack = 1            ignores cfg_req, having acknowledged; cfg_ack = 0
R3      cfg_req = 1, cfg_we = 0, address A                reads A; cfg_ack = 1, cfg_rdata = D
R4      holds the request, samples cfg_ack = 1            ignores cfg_req; cfg_ack = 0, cfg_rdata = 0
======  ================================================  =====================================================

At most one transfer is performed every two cycles. ``cfg_rdata`` is 0 in
every cycle that does not acknowledge a read. Unmapped addresses are
acknowledged, read 0 and ignore writes. Writes to read-only registers are
acknowledged and ignored.

3 Register map
==============

3.1 Global registers
--------------------

The global registers are listed below. Bits outside a field are ignored on a
write and read 0. Reset values are set by ``rst_cfg_n``.

=======  =========  ======  =======  ============  ==================================================
Address  Name       Access  Bits     Reset         Function
=======  =========  ======  =======  ============  ==================================================
0x00     ID         RO      [31:0]   0x5A444245    block identifier
0x01     CONTROL    RW      [0]      0             rate: 0 selects rate A, 1 selects rate B
0x01     CONTROL    RW      [7:4]    0xF           channel enable, bit 4 + c for channel c
0x02     STATUS     RO      [11:0]   live          see section 3.3
0x03     COMMAND    WO      [0]      reads 0       1 slips the decimation phase by one cycle
0x03     COMMAND    WO      [7:4]    reads 0       1 in bit 4 + c loads channel c's programmed taps
                                                   into its working taps
=======  =========  ======  =======  ============  ==================================================

CONTROL therefore resets to 0x000000F0. Writing 0 to a COMMAND bit has no
effect.

3.2 Channel registers
---------------------

Channel c has a block of 32 addresses at base 0x20 x (c + 1), from 0x20 to
0x3F for channel 0 up to 0x80 to 0x9F for channel 3. The offsets within the
block are listed below, for phase f (0 to 3) and tap k (0 to 2).

===============  ======  ======  ======  ========  ========================================================
Offset           Name    Access  Bits    Reset     Function
===============  ======  ======  ======  ========  ========================================================
0x00             QDELAY  RW      [6:0]   0         quantizer code delay, cycles
0x01             JDELAY  RW      [6:0]   0         jitter code delay, cycles
0x02             ODELAY  RW      [9:0]   0         output delay, samples
0x03             PDELAY  RW      [5:0]   16        product delay, cycles, read back as written
                                                   (specification, section 3.3)
0x04             ADAPT   RW      [0]     0         1 enables the LMS
0x08 + 4k + f    TAP     RW      [11:0]  0         programmed tap w[f][k], two's complement
0x14 + 4k + f    ATAP    RO      [11:0]  0         adapted tap w[f][k], the last copy from the core
===============  ======  ======  ======  ========  ========================================================

TAP and ATAP read sign-extended to 32 bits. Taps with k at or above
``ERR_TAPS`` read 0 and ignore writes, in both TAP and ATAP. Offsets 0x05 to
0x07 of each channel block are unmapped, as are addresses 0x04 to 0x1F and
0xA0 to 0xFF.

ATAP reads 0 after ``rst_cfg_n`` until the first copy arrives. The first
copy after a core reset holds the taps of the channel's first tap load,
which are the programmed taps of its first configuration. No copy is taken
while a tap load that has reached the core is pending or in progress, so a
copy waits for that load. A copy request that the register side sees while
STATUS[2] is 1 is acknowledged without a copy, so ATAP keeps its last copy,
or 0 after ``rst_cfg_n``, until the first copy after the core reset arrives
(Zurna-DBE specification, section 6.2).

3.3 STATUS bits
---------------

STATUS shows the live state of the block, brought into clk_cfg through
synchronizers. Its bits are listed below, and bits 3 and 31 to 12 read 0.

=======  =============================================================================
Bits     Meaning
=======  =============================================================================
[0]      rate at which the core clock runs: 0 for A, 1 for B
[1]      switch pending: the core clock does not yet run at the rate in CONTROL
[2]      core in reset, as seen on the register side. No ATAP copy is taken
         while it is 1. Bits [7:4] read 1 from the clk_cfg cycle after the
         first one in which it reads 1, and a core reset alone does not change
         bits [11:8]
[7:4]    bit 4 + c: a configuration update or load of channel c is in flight or
         pending, or channel c's ATAP copy was taken before the core applied
         its last tap load or ADAPT change (section 4)
[11:8]   bit 8 + c: channel c's ATAP copy is current, because it was taken while
         ADAPT was 0 and after the last tap load
=======  =============================================================================

4 Configuration transfer
========================

A write to a channel register reaches the core through that channel's
handshake, described in the Zurna-DBE specification, section 6.1. The core copy
always ends equal to the last values written, although intermediate values
may be skipped. STATUS bit 4 + c returns to 0 once channel c's core copy
equals its registers, so software waits for it before relying on a change.
With the core clock running, a write takes effect in the core within 150 ns
of its acknowledge in either rate. With every delay at zero, a channel's
first valid sample after a QDELAY, JDELAY or ODELAY write that starts it,
counted from the clk_cfg edge that performs the write to the core edge at
which the neighbour first captures smp_valid high, comes 50 to 52 core cycles
later in rate A and 48 to 50 in rate B at ERR_TAPS 3, and one cycle earlier
at ERR_TAPS 1. After an enable write it comes 45 to 46 core cycles later in
either rate at ERR_TAPS 3, and one cycle earlier at ERR_TAPS 1. This includes
the channel's start and refill.

Channel enables cross separately, through a synchronizer. smp_valid of a
disabled channel is 0 from the fifth core edge after the clk_cfg edge that
performs the write, and an enabled channel starts at the third, each one
edge later if a first synchronizer stage resolves late. A disable and enable
written while the core clock is stopped may go unseen, and the channel then
keeps running without a start. A load command is never lost, and several
load commands before one transfer merge into one load.

A load command loads the taps that channel c's tap registers hold at the
command, if STATUS bit 4 + c reads 0 before it. This holds also while the
core clock is stopped and the load waits for it. Taps written after the
command are sent in a later transfer and take effect at the next load. If a
transfer of channel c is still in flight at the command, the load goes with
the next transfer and loads the taps as they are when that transfer starts.

After a load command or a change of ADAPT, STATUS bit 4 + c stays 1 until
channel c's ATAP copy was taken after the core applied it. This holds also
when the load waits for a channel start that the same transfer causes (a
QDELAY, JDELAY or ODELAY change). Once the load has reached the core, no
copy is taken until it has landed, so with ADAPT at 0 the first copy after
it holds the loaded taps. With ADAPT at 0, once a STATUS read after a
load command returns bit 4 + c at 0, every later ATAP read of channel c
returns the loaded taps until the next load command or core reset.

5 Requests that meet
====================

The cases below meet on one address or resource. Each gives the outcome or
states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A write to a channel register while its core copy is being refreshed
     - The write sets the pending flag, and a new snapshot follows the current
       transfer. The last write wins.
   * - Several writes to one channel during one transfer
     - The core may skip the intermediate values and ends with the last ones.
   * - A tap load while adapting
     - The load replaces every working tap with its programmed value, and
       adaptation continues from there.
   * - A tap load and an LMS update in one core cycle
     - The load wins.
   * - A load command while the channel is disabled
     - The gate opens for the load, the working taps take the programmed values
       and the gate closes again. A later enable starts the channel with those
       taps and does not reload them.
   * - Several load commands before one transfer
     - They merge into one load.
   * - A rate switch requested during a switch
     - The token passes back, and the core clock ends at the last requested
       rate. The mux output keeps its minimum pulse width (Zurna-DBE
       specification, section 7.1). A request reversed before the old clock
       has stopped keeps it running, and smp_valid can still be 0 for a few
       cycles (Zurna-DBE specification, section 7.2).
   * - A switch to a stopped clock
     - The core clock stays stopped until the target runs, with STATUS[1] at 1.
       The old clock must run until STATUS shows the switch complete.
   * - A channel register write or load command while the core clock is
       stopped
     - The port works normally, and STATUS[4 + c] stays 1. The transfer waits
       for the core clock, and once it runs again the core copy ends equal to
       the registers and the load is performed with the taps of the command
       (section 4), even if new taps were written while it waited.
   * - A delay changed under traffic
     - A change of QDELAY, JDELAY or ODELAY starts the channel again, and
       smp_valid stays low until its samples are valid (Zurna-DBE
       specification, section 5).
   * - PDELAY or ADAPT changed under traffic
     - The channel keeps running. An ADAPT change applies from the cycle in
       which the core copy is updated, and a PDELAY change from the fourth
       core edge after it (Zurna-DBE specification, section 3.3).
   * - A write and a read of one register in consecutive transfers
     - The read returns the value written.
   * - A read of ATAP while a copy arrives
     - The word read comes from one whole copy, either the old or the new. Two
       ATAP reads may come from different copies.
   * - A channel enable and a channel register write in consecutive transfers
     - The order in which the core sees them is free. The channel starts once
       both have arrived, with the same result either way.
   * - Registers written during rst_core_n
     - The port works normally and the registers take the writes. The
       handshakes wait, and after the reset the whole configuration is resent,
       so the core copy ends equal to the registers and the first configuration
       loads the programmed taps written during the reset.
   * - Requests during rst_cfg_n
     - They are not performed and get no acknowledge (section 6).
   * - Slip commands close together
     - Each slip written while the core clock runs takes effect once. Slips
       written while the core clock is stopped act as one slip if their number
       is odd and as none if it is even.
   * - Slip commands and resets
     - A slip written while STATUS[2] is 1 has no effect. ``rst_cfg_n`` alone
       does not move the decimation phase, whatever the number of slips
       written before it.

6 Ports in reset
================

No port accepts a transfer while the logic behind it is in reset. A reset
synchronizer releases its domain two rising edges of its clock after the pin
rises, or three if its first stage resolves late. The behaviour of every port
during reset and right after it is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Ports
     - Reset
     - During reset
     - After release
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - rst_cfg_n
     - Requests are not performed. cfg_ack and cfg_rdata are 0 from the
       first rising clk_cfg edge of the reset, at which cfg_ack still
       acknowledges an access performed at the edge before the fall. At
       power-up they are unknown until that edge, so a request is presented
       only after it.
     - The first request is performed at the third rising clk_cfg edge after
       the release, or the fourth. A request presented in the first cycle is
       held by the requester and acknowledged then, so none is lost.
   * - cfg_* (register port)
     - rst_core_n
     - Accesses proceed normally, and STATUS[2] is 1. ATAP keeps the last
       copy that the core took before the reset.
     - Accesses proceed normally. STATUS[7:4] show the configurations being
       resent. Each channel's first copy follows its first tap load and
       holds the programmed taps.
   * - mod_q, mod_j
     - rst_core_n
     - Codes are ignored.
     - Each channel stays in reset until its configuration arrives. Codes taken
       in before its start never contribute to a valid sample.
   * - smp_valid, smp_data
     - rst_core_n
     - smp_valid is 0 from the fall of rst_core_n, also while the core
       clock is stopped, and smp_data carries no meaning.
     - smp_valid stays 0 until the channel's first valid sample.
   * - mod_q, mod_j, smp_valid, smp_data
     - rst_cfg_n
     - smp_valid falls to 0 before the core clock stops and stays 0. smp_data
       holds its last value, and no code is taken.
     - The core clock returns at rate A, and smp_valid stays 0 for its first
       two edges. The resent configuration starts a channel whose delays or
       enable change.
   * - tx_in_valid, tx_out_valid
     - rst_tx_n
     - tx_in_valid is ignored and tx_out_valid is 0 from the fall of
       rst_tx_n.
     - The first tx_in_valid passed is the one captured at the third rising
       clk_tx edge after the release, or the fourth, and it reaches
       tx_out_valid two cycles later.
   * - tx_in_data, tx_out_data
     - rst_tx_n
     - The data keep moving, because the data flops have no reset.
     - As in normal operation.

The core clock stops during ``rst_cfg_n`` and during a rate switch, while the
neighbour keeps capturing on clk_a or clk_b. ``smp_valid`` is cleared at least
one core edge before every stop and kept 0 while the clock is stopped and for
the first two edges after the restart, so no sample is taken twice.
``smp_data`` holds its last value. Two or three samples of each channel are
lost at each stop, and more when two stops follow closely (Zurna-DBE
specification, section 7.2). In scan test, test_mode holds every reset
synchronizer inactive, so the reset pins have no effect.

7 Scan test timing
==================

In scan test ``test_mode`` is 1, clk_scan runs at 10 ns and every data port
is timed to it, the functional ports included. The tester's timing at the
block's pins is given below, each time counted from the rising clk_scan edge
at the clk_scan pin.

=========================  ===============================================
Tester event               Time
=========================  ===============================================
Every input changes        3.0 ns after the edge, within 0.5 ns
Every output is strobed    3.0 ns before the next edge, within 0.5 ns
``scan_en`` changes        as every input, one cycle ahead of the capture
                           edge and back after it
=========================  ===============================================

The block's port budgets count from the mean arrival of clk_scan at its port
registers, which lies up to 0.5 ns after the pin edge (Zurna-DBE
specification, section 13.2). An input may therefore change between 2.0 ns
and 3.5 ns after that arrival, and an output must be valid 4.0 ns before the
next one and may change 2.5 ns before it at the earliest. Both scan modes,
``scan_shift`` and ``scan_capture``, are timed with these budgets.
