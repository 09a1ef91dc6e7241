.. ---------------------------------------------------------------------------
.. interface.rst: ports, registers and protocols of the beam tracker
.. ---------------------------------------------------------------------------

===================================
Fagaras-BTK Interface Specification
===================================

1 Overview
==========

The beam tracker ``btk`` has three functional interfaces. The sample stream on the north edge delivers
the channelizer's element samples and reference on ``clk_trk``. The command stream on the east edge
sends one phase command per element and interval to the beam-steering controller on ``clk_trk``, and in
Revision B it moves to the middle third of the south edge. The register port on the west edge carries
configuration on ``clk_cfg``, which is asynchronous to ``clk_trk``. The function behind these ports is
specified in the beam tracker specification (``doc/spec.rst``), and the reference model
(``model/btk_model.py``) gives the expected commands and register values.

Every input other than the clocks, resets, ``scan_en``, ``test_mode`` and ``scan_in`` is captured in a
flop at its pin with no logic ahead of it, and every output is driven straight from a flop. The rising
edge of the port's clock is the active edge throughout.


2 Ports
=======

The table below lists every port of ``btk``.

.. table:: Ports

   ============  =========  =====  ===========  ===================  ==========================================================
   Port          Direction  Width  Clock        Edge                 Description
   ============  =========  =====  ===========  ===================  ==========================================================
   clk_trk       in         1                   north, middle        tracking clock, 83.3 MHz
   rst_trk_n     in         1      async        north, middle        reset of the clk_trk domain, active low
   smp_valid     in         1      clk_trk      north, middle        a beat is offered
   smp_first     in         1      clk_trk      north, middle        the offered beat is beat 0 of a set
   smp_ready     out        1      clk_trk      north, middle        the block takes a beat at this edge if one is offered
   smp_elem_i    in         32     clk_trk      north, slot k above  I samples, slot k in bits 8k+7:8k, signed, element 4j+k
                                                lane k
   smp_elem_q    in         32     clk_trk      north, slot k above  Q samples, same layout
                                                lane k
   smp_ref_i     in         16     clk_trk      north, middle        reference I, signed
   smp_ref_q     in         16     clk_trk      north, middle        reference Q, signed
   cmd_valid     out        1      clk_trk      east (B: south)      a command is on cmd_element and cmd_phase
   cmd_element   out        8      clk_trk      east (B: south)      element number of the command
   cmd_phase     out        12     clk_trk      east (B: south)      phase command, turns × 2^12
   cmd_boundary  out        1      clk_trk      east (B: south)      one-cycle pulse per interval boundary
   clk_cfg       in         1                   west                 register port clock, 25 MHz
   rst_cfg_n     in         1      async        west                 reset of the clk_cfg domain, active low
   cfg_req       in         1      clk_cfg      west                 request
   cfg_write     in         1      clk_cfg      west                 1 for a write, 0 for a read
   cfg_addr      in         12     clk_cfg      west                 word address
   cfg_wdata     in         32     clk_cfg      west                 write data
   cfg_ack       out        1      clk_cfg      west                 acknowledge
   cfg_rdata     out        32     clk_cfg      west                 read data, valid while cfg_ack is high
   scan_en       in         1      static       south, west third    scan shift enable, 0 in function
   test_mode     in         1      static       south, west third    test mode, 0 in function
   scan_in       in         8      shift clock  south, west third    chain inputs, chains 0 to 6 on clk_trk, chain 7 on clk_cfg
   scan_out      out        8      shift clock  south, east third    chain outputs
   ============  =========  =====  ===========  ===================  ==========================================================

"B: south" means the middle third of the south edge in Revision B. The middle third of the south edge
holds no pin in the base revision. The supply pins are the met5 straps.

While ``scan_en`` is high every SRAM chip select is held inactive, so scan shift neither reads nor
writes a memory. Capture cycles (``scan_en`` low, ``test_mode`` high) clock the SRAMs with whatever
the scanned-in state drives onto their selects and write enables, so a capture cycle can write a word
of any bank, the calibration table included. After scan test the host must reset the block and load
the calibration table again before tracking.


3 Sample Stream
===============

3.1 Transfer
------------

A beat is transferred at a rising edge of ``clk_trk`` at which ``smp_valid`` and ``smp_ready`` are both
high. The block does not require the source to hold a beat until it is taken, and ``smp_valid`` may
drop at any time, which pauses the set. ``smp_ready`` does not depend on ``smp_valid``. It is low while
the clk_trk logic is in reset and, after a boundary whose last beat is transferred at edge b, in cycles
b + 2 + 8f for f = 0 to 127 (one cycle in each 8-cycle frame of the update pass). It is high
otherwise.

3.2 Framing
-----------

A set is 64 beats, and beat j carries elements 4j to 4j+3. The beat with ``smp_first`` high is beat 0,
and the next 63 transferred beats must have ``smp_first`` low. The channelizer must start sets at least
80 cycles apart and must offer the beats of a set so that its last beat is transferred within 80 cycles
of its first offered beat. Bubbles alone cost at most 10 cycles a set, so a source without gaps meets
this rule. After an early ``smp_first``, the set's 80 cycles and the 80 cycles to the next set count
from the restarting beat. An interval is INTERVAL_SETS sets, and its boundary is the transfer of beat 63
of its last set.

The block keeps framing state only from accepted beats. It is unsynced after ``rst_trk_n`` and becomes
synced at the first transferred beat with ``smp_first`` high, which starts set 0 of the first interval.
STATUS.SYNCED is set at the first edge after the transfer of that beat. Each framing error of section
6.2 sets STATUS.FRAME_ERR at the second edge after the transfer of the beat that causes it.

3.3 Sample values
-----------------

Samples and reference are two's complement. Every value from −128 to 127 and −32768 to 32767 is legal.
The product of a sample and the conjugate reference is shifted right by PRODUCT_SHIFT before it is
accumulated, and the host must choose PRODUCT_SHIFT so that the sums of an interval stay within ±32767.
A sum that leaves that range is flagged (section 6.4).


4 Command Stream
================

``cmd_valid`` is high for one cycle per command, with ``cmd_element`` and ``cmd_phase`` valid in that
cycle. There is no back-pressure. ``cmd_element`` and ``cmd_phase`` are not specified while
``cmd_valid`` is low.

At each interval boundary ``cmd_boundary`` pulses for one cycle, in cycle b + 2 when edge b
transferred the boundary beat. The update pass of the interval that ended then sends 256 commands,
elements 0 to 255 in order, each at most 32 cycles after its sum was read and all within 1,264 cycles
of the boundary. The command of element e leaves in cycle b + 33 + 8·(e >> 1) + (e mod 2), or one cycle
later when it waits for the other engine, so the last leaves in cycle b + 1050. When the sample stream
keeps the rules of section 3.2, every command of a pass leaves after the ``cmd_boundary`` pulse of its
own boundary and before the pulse of the next one, and ``cmd_boundary`` and ``cmd_valid`` are never
high in the same cycle. The controller applies the commands at the next boundary.

The command of element e is::

   cmd_phase = ((track + (CAL[e][15:0] << 8) + 2^11) >> 12) mod 2^12

where track is the element's predicted phase (specification, section 6.2).


5 Register Port
===============

5.1 Protocol
------------

The register port uses a four-phase request/acknowledge on ``clk_cfg``. The host raises ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and holds all of them until it sees
``cfg_ack`` high. ``cfg_rdata`` is valid while ``cfg_ack`` is high. The host then lowers ``cfg_req``, the
block lowers ``cfg_ack``, and the host may raise the next request in any cycle after it sees ``cfg_ack``
low. The block ignores ``cfg_req`` while ``cfg_ack`` is high.

When neither domain is in reset, ``cfg_ack`` rises within 8 clk_cfg cycles of the edge that captures
``cfg_req`` high, and falls at the edge after the one that captures ``cfg_req`` low. ``cfg_rdata`` is 0
for a write. The port serves one access at a time. These 8 cycles include up to 2 cycles of waiting for
the crossing to return to idle when a request follows the previous one at once. The access is performed
on clk_trk after the edge that captures ``cfg_req`` high and before ``cfg_ack`` rises. The request
fields cross in a holding register that is loaded when the request is launched and stays stable until it
is answered, and the answer returns the same way. A write has taken effect when ``cfg_ack`` rises, and a
read returns the value that the register holds just before the clk_trk edge at which it is performed.

5.2 Register map
----------------

Registers are 32-bit words on a 12-bit word address. The table below lists the map. Unmapped addresses
read 0 and ignore writes, and bits that a register does not define read 0 and ignore writes.

.. table:: Register map

   ==============  ==================  ======  ===========================================
   Address         Name                Access  Content
   ==============  ==================  ======  ===========================================
   0x000           CONTROL             RW      track restart
   0x001           INTERVAL_SETS       RW      sets per interval
   0x002           PRODUCT_SHIFT       RW      lane product shift
   0x003           MAG_THRESHOLD       RW      weak-element threshold
   0x004           NOISE_Q             RW      process noise
   0x005           NOISE_R             RW      measurement noise and initial rate variance
   0x006           LEAD                RW      command lead
   0x007           STATUS              RO/W1C  pass counts, framing
   0x008           INFO                RO      build information
   0x100 to 0x1FF  CAL[0] to CAL[255]  RW      calibration table
   ==============  ==================  ======  ===========================================

INTERVAL_SETS, PRODUCT_SHIFT, MAG_THRESHOLD, NOISE_Q, NOISE_R, LEAD and CONTROL.RESTART are copied into
the open interval's shadow at each boundary and act on that interval's data (specification, section
2.4). Writing them never disturbs the interval in progress. After ``rst_trk_n`` every register holds its
reset value, and the first interval uses the reset values whatever the host writes during it.

5.3 Registers
-------------

CONTROL (0x000) holds one field.

.. table:: CONTROL

   ====  =======  ======  =====  ==============================================================
   Bits  Field    Access  Reset  Description
   ====  =======  ======  =====  ==============================================================
   0     RESTART  RW      0      1 makes the pass of the interval after the next boundary fresh
   ====  =======  ======  =====  ==============================================================

RESTART is copied into the open shadow and cleared at each boundary, so it reads 1 from the write
until the next boundary. Writing 0 before that boundary cancels it. A fresh pass starts every track
from its measurement.

INTERVAL_SETS (0x001) sets the interval length.

.. table:: INTERVAL_SETS

   ====  =====  ======  =====  =============================================================
   Bits  Field  Access  Reset  Description
   ====  =====  ======  =====  =============================================================
   7:0   SETS   RW      16     sets per interval, and a write of bits 7:0 below 16 stores 16
   ====  =====  ======  =====  =============================================================

The floor is the shortest interval of INFO (16 with two engines). The phase rate is kept per set, so a
new length needs no other change.

PRODUCT_SHIFT (0x002) scales the lane products.

.. table:: PRODUCT_SHIFT

   ====  =====  ======  =====  ================================================
   Bits  Field  Access  Reset  Description
   ====  =====  ======  =====  ================================================
   3:0   SHIFT  RW      8      arithmetic right shift of each product component
   ====  =====  ======  =====  ================================================

MAG_THRESHOLD (0x003) sets the magnitude below which an element coasts.

.. table:: MAG_THRESHOLD

   ====  =========  ======  =====  ================================================
   Bits  Field      Access  Reset  Description
   ====  =========  ======  =====  ================================================
   16:0  THRESHOLD  RW      64     CORDIC magnitude units (sum magnitude × 1.64676)
   ====  =========  ======  =====  ================================================

NOISE_Q (0x004) holds the process noise added once per pass.

.. table:: NOISE_Q

   =====  =====  ======  =====  ===============================================
   Bits   Field  Access  Reset  Description
   =====  =====  ======  =====  ===============================================
   15:0   Q0     RW      16     phase noise, turn² × 2^20, added to P00
   31:16  Q1     RW      4      rate noise, turn² per set² × 2^28, added to P11
   =====  =====  ======  =====  ===============================================

NOISE_R (0x005) holds the measurement noise and the initial rate variance.

.. table:: NOISE_R

   =====  ========  ======  =====  =============================================================
   Bits   Field     Access  Reset  Description
   =====  ========  ======  =====  =============================================================
   15:0   R         RW      256    measurement variance, turn² × 2^20, also P00 of a fresh track
   31:16  P11_INIT  RW      4096   P11 of a fresh track, turn² per set² × 2^28
   =====  ========  ======  =====  =============================================================

LEAD (0x006) sets how far ahead the command predicts.

.. table:: LEAD

   ====  =====  ======  =====  ============================================================
   Bits  Field  Access  Reset  Description
   ====  =====  ======  =====  ============================================================
   9:0   LEAD   RW      32     sets from the middle of the measured interval to the command
   ====  =====  ======  =====  ============================================================

STATUS (0x007) reports the last finished pass and the framing.

.. table:: STATUS

   =====  =========  ======  =====  =========================================================
   Bits   Field      Access  Reset  Description
   =====  =========  ======  =====  =========================================================
   8:0    OVERFLOW   RO      0      elements with an overflowed sum in the last finished pass
   24:16  WEAK       RO      0      weak elements in that pass, overflowed ones included
   30     SYNCED     RO      0      an smp_first beat has been taken since reset
   31     FRAME_ERR  W1C     0      a framing error has occurred, cleared by writing 1
   =====  =========  ======  =====  =========================================================

OVERFLOW and WEAK load together at edge b + 1047, where edge b transferred the boundary beat (section
4), and hold until the next pass ends. They count the flags of every element, in a fresh pass too. A
pass cut by ``rst_trk_n`` loads nothing. A write of 0 to bit 31, and a write to any other bit, has no
effect.

INFO (0x008) identifies the build.

.. table:: INFO

   =====  ========  ======  ======  =====================================================
   Bits   Field     Access  Value   Description
   =====  ========  ======  ======  =====================================================
   3:0    ENGINES   RO      2       number of Kalman engines
   15:8   SHORTEST  RO      16      shortest interval in sets, the floor of INTERVAL_SETS
   31:16  TAG       RO      0x0B7C  block identifier
   =====  ========  ======  ======  =====================================================

CAL[e] (0x100 + e) holds the calibration word of element e in the calibration table.

.. table:: CAL

   =====  ======  ======  =========  ================================================
   Bits   Field   Access  Reset      Description
   =====  ======  ======  =========  ================================================
   15:0   OFFSET  RW      undefined  phase offset, turns × 2^16, added to the command
   31:16  SPARE   RW      undefined  stored and read back, not used
   =====  ======  ======  =========  ================================================

The table keeps its contents through both resets and is undefined after power-up, so the host must
write all 256 words before the first pass. A command of an element whose word was never written is not
specified.


6 Special Cases
===============

This section gives the outcome wherever two requests can meet on one address or resource, and the
behaviour under errors, limits and resets.

6.1 Requests that meet
----------------------

The formatter reads CAL[e] at edge c − 2, where c is the cycle in which the command of e leaves. The
table below gives the outcome where two requests can meet.

.. table:: Requests that meet

   ===========================================  ==============================================================
   Case                                         Outcome
   ===========================================  ==============================================================
   calibration write and formatter read of the  the write is delayed one cycle and the command uses the old
   same word in the same cycle                  offset
   calibration write during a pass              each command uses the offset stored at the cycle its word is
                                                read, so elements read before the write use the old offset
   calibration write and formatter read of      both proceed in that cycle
   different words
   register write in the cycle of a boundary    the shadow takes the old value, and the new value acts from
                                                the boundary after
   RESTART written in the cycle of a boundary   the boundary copies and clears the old value, then the written
                                                value is stored and acts at the boundary after
   STATUS bit 31 written 1 in the cycle of a    FRAME_ERR stays set
   new framing error
   STATUS read in the cycle its counts load     returns the counts before that edge, both fields from the same
                                                pass
   read of a register being written             the protocol serves one request at a time, so the order is
                                                the host's order
   ===========================================  ==============================================================

6.2 Framing errors
------------------

The table below gives the outcome of each framing error of the sample stream. Only transferred beats
count.

.. table:: Framing errors

   ===========================================  =========================================================
   Case                                         Outcome
   ===========================================  =========================================================
   beats before the first smp_first after       discarded, no error
   reset
   smp_first early (set not complete)           the beat starts the set again with the same set index and
                                                FRAME_ERR is set. Products of the abandoned beats stay in
                                                their sums, except in the first set of an interval, which
                                                writes without reading
   smp_first twice                              the second is an early smp_first
   beats past 64 (smp_first low after beat 63)  each is discarded and sets FRAME_ERR, until the next
                                                smp_first, which starts a set normally
   smp_first late                               the beats before it are beats past 64
   smp_valid low in the middle of a set         the set pauses, no error
   ===========================================  =========================================================

6.3 Limits
----------

The table below gives the outcome at the limits of the configuration and the rates.

.. table:: Limits

   =========================================  ============================================================
   Case                                       Outcome
   =========================================  ============================================================
   INTERVAL_SETS written below 16             16 is stored and reads back
   INTERVAL_SETS changed mid-interval         the open interval keeps its length, and the new value acts
                                              from the interval after the next boundary
   rate above 2^-8 turns per set              the rate saturates and the track lags
   sets closer than 80 cycles, or a set that  not detected. A boundary can then come before the pass ends,
   takes longer than 80 cycles                and the commands of both passes are not specified
   =========================================  ============================================================

6.4 Accumulator overflow and weak elements
------------------------------------------

A sum component that leaves ±32767 is written as −32768 and stays so for the rest of the interval. The
element is weak in the pass, coasts on its prediction and is counted in STATUS.OVERFLOW and
STATUS.WEAK. An element whose magnitude is below MAG_THRESHOLD coasts and is counted in STATUS.WEAK. A
coasting element keeps its rate, advances its phase by the prediction and grows its covariance, so it
follows the measurement closely when it returns. Its command continues on the predicted track.

6.5 Track restart
-----------------

A write of 1 to CONTROL.RESTART makes the pass of the interval after the next boundary fresh, so every
track starts from the measurement of that interval with rate 0, covariance (R, 0, P11_INIT), and
command equal to the measured phase plus the offset. Passes before it are unchanged.

6.6 Resets
----------

Each reset is synchronized in its own domain by two flops and applied synchronously. The logic takes
its reset values at the third or fourth rising edge of the domain's clock after the pin falls, and runs
again from the third or fourth edge after the pin rises. Each reset must stay low for the minimum
length below. The length of ``rst_trk_n`` lets the clk_cfg side see the answer level that the clk_trk
reset holds high before the pin rises again, so a request raised after the reset is never answered
without effect (specification, section 9.4).

.. table:: Reset minimum lengths

   =============  ===============================================
   Reset          Minimum low time
   =============  ===============================================
   ``rst_trk_n``  240 ns (20 clk_trk cycles and 6 clk_cfg cycles)
   ``rst_cfg_n``  160 ns (4 clk_cfg cycles and 14 clk_trk cycles)
   =============  ===============================================

A reset of one domain clears only that domain's logic. Memory contents survive both resets. The table
below gives what is seen at the ports.

.. table:: Reset outcomes

   ===========================================  =============================================================
   Case                                         Outcome
   ===========================================  =============================================================
   rst_trk_n, sample stream                     smp_ready is low while the domain is in reset. After it the
                                                block is unsynced and discards beats until smp_first, and the
                                                first interval uses the reset values of every register
   rst_trk_n in mid-set                         the rest of the set is discarded until smp_first, and the
                                                interval is abandoned
   rst_trk_n during a pass                      the pass stops, and its remaining commands and its STATUS
                                                counts never come. cmd_valid is low from the edge at which
                                                the reset takes effect
   rst_trk_n, next pass                         fresh
   rst_trk_n, registers                         every register returns to its reset value and STATUS to 0
   rst_trk_n and a request captured before the  the request is acknowledged once. A request captured before
   pin rises                                    the pin falls, or up to 168 ns after it, was performed before
                                                the reset took effect, is answered without effect, or waits
                                                as a later one does. A request captured later waits until
                                                clk_trk has left reset and is then performed normally. A read
                                                answered without effect may return any cfg_rdata, and a
                                                calibration write may or may not be stored. The host must
                                                restore its configuration after the reset
   rst_trk_n and a request captured after the   the request waits until clk_trk has left reset and is then
   pin rises                                    performed normally
   rst_cfg_n, register port                     cfg_ack is low while the domain is in reset and no request is
                                                taken. The tracking function continues unaffected
   rst_cfg_n during a register access           the access is not acknowledged. A write that had been
                                                launched toward clk_trk may still take effect. The host must
                                                start the access again after the reset
   cfg_req high when rst_cfg_n ends             taken as a new request
   ===========================================  =============================================================

After either reset pin rises, ``cfg_ack`` for a request raised at once, or waiting since the reset, rises
within 14 clk_cfg cycles of the rise of the pin, the extra time being the crossing's return to idle. In
``test_mode`` the reset synchronizers pass the pins through, and in the shift mode both reset pins must
be held at 1.
