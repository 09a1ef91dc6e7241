.. ---------------------------------------------------------------------------
.. spec.rst: specification of the beam tracker
.. ---------------------------------------------------------------------------

======================================
Fagaras-BTK Beam Tracker Specification
======================================

1 Design
========

The beam tracker ``btk`` follows the phase and phase rate of each of the 256 elements of one antenna
tile and sends one 12-bit phase command per element and interval to the beam-steering controller. A
1,024-element panel uses four chips. The block is built flat in sky130hd (``sky130_fd_sc_hd``) at
83.3 MHz, with about 35,000 standard cells and seven OpenRAM SRAMs.

Data flows from north to south. The channelizer delivers four element samples per cycle on the north
edge together with the tile's complex reference. Four correlator lanes multiply each sample by the
conjugate reference and accumulate the products over an interval in their lane banks. At the end of
the interval a single phase extractor turns each finished sum into a magnitude and a phase. Two Kalman
engines update the phase and rate track of every element from these measurements and hold the tracks
in their state banks. The command formatter adds each element's calibration offset and drives the
commands on the east edge. A request/acknowledge register port on the west edge, clocked by its own
``clk_cfg``, carries configuration.

The block contains the units below. The cell counts are planning estimates that the first synthesis
replaces.

.. table:: Units

   ======================  ==============================  ======  ============
   Unit                    Module                          Copies  Cells (est.)
   ======================  ==============================  ======  ============
   Sample front end        ``btk_sample_in``               1       1,500
   Correlator lane         ``btk_lane``                    4       2,300 each
   Phase extractor         ``btk_extract``                 1       4,500
   Kalman engine           ``btk_engine``                  2       6,500 each
   Command formatter       ``btk_format``                  1       1,200
   Register file and port  ``btk_regs``, ``btk_cfg_port``  1       1,800
   ======================  ==============================  ======  ============

Clock tree and repair buffers add about 10%, which gives about 34,000 cells. Every SRAM, clock gate and
synchronizer sits behind a wrapper (``btk_sram_256x32``, ``btk_sram_512x32``, ``btk_clock_gate``,
``btk_sync``, ``btk_reset_sync``). The ports, registers and protocols seen from outside are specified
in the interface specification (``doc/interface.rst``).

The engine count ENGINES is a parameter of ``btk``. The design is built with two engines. The
table below gives what each count implies. The update limit is derived in section 2.3.

.. table:: Engine count

   =======  ===========================================  ======  =================  ============
   ENGINES  State banks                                  Macros  Shortest interval  Update limit
   =======  ===========================================  ======  =================  ============
   1        two 512x32 banks, element e in bank e mod 2  7       32 sets            2,544 cycles
   2        one 512x32 bank each                         7       16 sets            1,264 cycles
   3        one 512x32 bank each                         8       11 sets            864 cycles
   =======  ===========================================  ======  =================  ============


2 Operation and Rates
=====================

2.1 Sets and intervals
----------------------

A sample set holds all 256 elements and arrives as 64 beats. Beat j carries elements 4j to 4j+3, and
slot k of the beat (bits 8k+7:8k of ``smp_elem_i`` and ``smp_elem_q``) goes to lane k. The beat that
carries ``smp_first`` is beat 0. The channelizer starts a set at most once every 80 cycles.

An interval is INTERVAL_SETS sets. The interval boundary is the acceptance of beat 63 of the
interval's last set. At the boundary every lane bank exchanges its open and finished halves, the
register shadows of section 2.4 move on, ``cmd_boundary`` pulses once, and the update pass of the
finished interval starts. The first set of every interval writes its products without reading the
bank, so no sum needs clearing.

2.2 Update pass
---------------

The update pass reads the 256 finished sums, turns them into magnitude and phase, updates every track
and sends 256 commands. It runs in 128 frames of 8 cycles. In frame f the extractor reads elements 2f
and 2f+1, which lie in different lanes, and they enter the CORDIC in consecutive cycles. Element e
belongs to engine e mod 2, and engine 1 runs exactly one cycle behind engine 0, so each engine receives
one measurement per frame in the order in which the CORDIC delivers them. The commands leave in element
order, one per cycle at most.

While a pass runs the extractor needs one port 0 cycle of a lane bank in every frame. The lanes write
port 0 on every accepted beat, so the front end holds ``smp_ready`` low in one fixed cycle of each
frame and the extractor reads in the port 0 cycle that this bubble leaves free (section 4.3). Outside
a pass ``smp_ready`` stays high.

2.3 Rates
---------

The rates below follow from 64 beats a set and one bubble in each 8-cycle frame. The testbench
measures the set acceptance, the update time and the latency (section 13).

.. table:: Rates and limits

   =========================================================  ======================  ============
   Quantity                                                   Value                   Limit
   =========================================================  ======================  ============
   beats per set                                              64
   set period offered by the channelizer                      80 cycles or more
   frame                                                      8 cycles
   bubbles during a pass                                      1 in 8 cycles
   set acceptance, from first offered to last accepted beat   73 cycles at most       80 cycles
   shortest interval (ENGINES = 2)                            16 sets (1,280 cycles)
   update time, boundary to last command of the pass          1,050 cycles            1,264 cycles
   command latency, finished-sum read to command at the port  25 or 26 cycles         32 cycles
   =========================================================  ======================  ============

A set that is offered without gaps during a pass meets one bubble in every frame. When its first beat
is offered in a bubble cycle, its 64 beats and 10 bubbles span 74 cycles, so the last beat is accepted
73 cycles after the first is offered. A set that starts just after a bubble meets 8 bubbles and is
accepted in 72 cycles. Both are within the limit of 80.

The update limit follows from the set limit. Sets start at least 80 cycles apart, and a set's last
beat is accepted between 63 and 79 cycles after its first beat is offered. A boundary whose last set
was stretched to 79 cycles can therefore be followed by one whose last set was not stretched after
80 × 16 − 16 = 1,264 cycles. Every command of a pass must leave before the next boundary, so the pass
must end within 1,264 cycles of its boundary. With one engine the limit is 80 × 32 − 16 = 2,544 cycles
and with three it is 80 × 11 − 16 = 864 cycles.

The pass itself needs 128 frames (1,024 cycles) plus its start delay and the command latency. A
boundary that comes before the previous pass has ended is outside the specification (interface
specification, section 6.3).

2.4 Register shadows
--------------------

Fields that shape an interval take effect at a boundary and stay with the interval whose data they
apply to. At each boundary the current values of INTERVAL_SETS, PRODUCT_SHIFT, MAG_THRESHOLD,
NOISE_Q, NOISE_R, LEAD and CONTROL.RESTART are copied into the open interval's shadow, and the previous
open shadow becomes the finished one. Accumulation uses the open shadow (INTERVAL_SETS,
PRODUCT_SHIFT). The update pass uses the finished shadow, so PRODUCT_SHIFT stays with the sums it
scaled and MAG_THRESHOLD with the magnitudes it judges. The pass also takes N_prev, the INTERVAL_SETS
of the interval before the finished one. The first interval after ``rst_trk_n`` uses the reset values,
and its pass is fresh.

A pass is fresh when its shadow holds RESTART or when it is the first pass since reset. A fresh pass
starts every track from its measurement and reads no engine state.

2.5 Rate unit and interval changes
----------------------------------

The phase rate is kept in turns per set, not per interval. The measurement of an interval is the mean
over its sets, so it belongs to the interval's middle. Two consecutive measurements are therefore
(N_prev + N_cur)/2 sets apart, and the prediction advances the phase by that step times the rate.
Because neither the stored rate nor its covariance depends on the interval length, a change of
INTERVAL_SETS needs no rescaling of the state, and an element that coasts across the change continues
on the correct slope.


3 Number Formats
================

Phases are fractions of a turn everywhere, so a wrap is ordinary two's-complement overflow and costs
no logic. The table below gives every fixed-point quantity of the datapath. A scale of 2^n means that
the integer is the quantity times 2^n.

.. table:: Fixed-point formats

   ===================  =======================  ====  ============================
   Quantity             Unit and scale           Bits  Type
   ===================  =======================  ====  ============================
   element sample I, Q  integer                  8     signed
   reference I, Q       integer                  16    signed
   lane product         integer                  25    signed, before PRODUCT_SHIFT
   lane sum I, Q        integer                  16    signed, −32767 to 32767
   overflow code        −32768                   16    in either sum component
   magnitude            sum magnitude × 1.64676  17    unsigned
   measured phase z     turns × 2^16             16    unsigned, wraps
   theta                turns × 2^24             24    unsigned, wraps
   omega                turns per set × 2^25     18    signed
   P00, q0, r           turn² × 2^20             16    unsigned
   P01                  turn² per set × 2^24     16    signed
   P11, q1, p11_init    turn² per set² × 2^28    16    unsigned
   step D2              half sets                9     unsigned, 32 to 510
   gain K0              × 2^16                   16    unsigned
   gain K1              per set × 2^20           18    signed
   innovation           turns × 2^24             24    signed
   innovation nu18      turns × 2^18             18    signed
   MAG_THRESHOLD        magnitude units          17    unsigned
   LEAD                 sets                     10    unsigned
   track                turns × 2^24             24    unsigned, wraps
   calibration offset   turns × 2^16             16    unsigned, wraps
   phase command        turns × 2^12             12    unsigned, wraps
   ===================  =======================  ====  ============================

The rate saturates at ±2^-8 turns per set (±1.40625 degrees per set). An element whose phase moves
faster is tracked with a lag.


4 Correlator Lanes
==================

4.1 Product and accumulation
----------------------------

Lane k holds elements 4j + k (j = 0 to 63). For each accepted beat it forms the sample times the
conjugate reference, with s the 8-bit sample and r the 16-bit reference::

   p_i = s_i * r_i + s_q * r_q
   p_q = s_q * r_i - s_i * r_q

Each component is shifted right arithmetically by PRODUCT_SHIFT (rounding toward minus infinity) and
added to the stored component. In the first set of an interval the stored value is taken as 0 and is
not read. The result is written as follows for each component on its own:

* if the stored value is −32768, the result is −32768,
* else if the sum lies outside −32767 to 32767, the result is −32768,
* else the result is the sum.

The code −32768 therefore marks a component that overflowed, and it stays for the rest of the interval.
The extractor flags a sum with either component at −32768 as overflowed. Such an element coasts and is
counted in STATUS. Clipping the components separately would instead turn a sum of 40,000 + 20,000j into
a phase 4.8 degrees off, with nothing to flag it.

4.2 Bank use
------------

The lane bank word of element 4j + k is at address {0, half, j}, with the I sum in bits 15:0 and the Q
sum in bits 31:16. Port 1 reads the open sum and port 0 writes it back. The beat carries its own half
select, first-set flag and PRODUCT_SHIFT from the moment it is accepted, so the exchange of halves at a
boundary takes effect exactly from beat 0 of the next interval while the last beats of the old interval
are still in the pipeline.

4.3 Pipeline offsets
--------------------

Cycle n is the clock period that starts at rising edge n. The lane pipeline of a beat accepted at edge A
is given below.

.. table:: Lane pipeline

   ==============================================  =====
   Event                                           Edge
   ==============================================  =====
   beat accepted at the pins                       A
   beat registered on the beat bus                 A + 1
   port 1 read address captured by the macro (E0)  A + 2
   read data and scaled product registered         A + 3
   new sum registered at the adder                 A + 4
   port 0 write captured by the macro              A + 5
   ==============================================  =====

The distance from the port 1 read to the port 0 write is 3 edges. A port 1 read of a word whose write
is still in the pipeline would see the old sum. This can happen only when an early ``smp_first``
restarts a set within 3 beats, and the lane forwards its last three sums to cover it, so the result is
the one of section 4.1.

The update pass is timed from the edge b that accepts the boundary beat, as the table below gives. Its
frames are f = 0 to 127, and the pass starts in cycle P = b + 7.

.. table:: Update pass timing

   ============================================================  =====================================
   Event                                                         Cycle or edge
   ============================================================  =====================================
   boundary pulse to the register file and formatter             cycle b
   open and finished shadows loaded                              edge b + 1
   ``smp_ready`` low at the pin (bubble)                         cycle b + 2 + 8f
   pass start                                                    cycle P = b + 7
   extractor read of elements 2f and 2f+1 captured by the macro  edge P + 8f + 1
   read data captured at the macro pins                          edge P + 8f + 2
   measurement of element e valid at engine e mod 2              cycle P + 14 + 8·(e >> 1) + (e mod 2)
   last measurement (element 255)                                cycle P + 1031
   ============================================================  =====================================

MEASURE_OFFSET is therefore 14. The bubble in cycle b + 2 + 8f keeps the beat from being accepted at
edge b + 3 + 8f, so no lane writes port 0 at edge P + 8f + 1, which is the edge of the extractor read.
Each lane is read in every other frame, lanes 0 and 1 in even frames and lanes 2 and 3 in odd ones.


5 Phase Extractor
=================

The extractor reads two finished sums a frame and converts each with a vectoring CORDIC that works in
turns. For a sum (I, Q) the steps are these:

1. The overflow flag is set when I or Q equals −32768.
2. If I < 0, then x = −I, y = −Q and z = 0x8000. Otherwise x = I, y = Q and z = 0.
3. X = 4x and Y = 4y, as 21-bit signed values with two guard bits.
4. For i = 0 to 15, if Y ≥ 0 then X ← X + (Y >> i), Y ← Y − (X >> i) and z ← z + ATAN[i]. Otherwise
   X ← X − (Y >> i), Y ← Y + (X >> i) and z ← z − ATAN[i]. The shifts are arithmetic and use the
   values from before the step.
5. The magnitude is X >> 2 (17 bits, including the CORDIC gain of about 1.64676) and the phase is z
   modulo 2^16.

ATAN[i] is atan(2^-i) in turns × 2^16, rounded to the nearest integer. The table below lists it.

.. table:: CORDIC angle table

   =  ====  =  ====  ==  ====  ==  ====
   i  ATAN  i  ATAN  i   ATAN  i   ATAN
   =  ====  =  ====  ==  ====  ==  ====
   0  8192  4  651   8   41    12  3
   1  4836  5  326   9   20    13  1
   2  2555  6  163   10  10    14  1
   3  1297  7  81    11  5     15  0
   =  ====  =  ====  ==  ====  ==  ====

The CORDIC has 10 stages: a quadrant stage, eight stages of two iterations each, and an output stage.
Its phase error against the exact angle is a few units of 2^-16 turn, below one unit of the 12-bit
command. Known answers: (1000, 0) gives magnitude 1648 and phase 65534, (0, 1000) gives 1647 and 16388,
and (1000, 1000) gives 2329 and 8192.


6 Kalman Engines
================

6.1 Filter
----------

Each element has a two-state track: the phase theta and the rate omega, with the covariance P00, P01,
P11. The measurement is the phase z of the finished sum. The step between measurements is
D2/2 sets with D2 = N_prev + N_cur. The process noise q0 and q1 is added once per pass, and r is the
measurement variance. Engine m owns the elements e with e mod 2 = m.

6.2 Arithmetic
--------------

The engine arithmetic is bit-exact as listed. Every multiplication is 18 by 18 bits signed, with its
operands zero- or sign-extended to 18 bits. The shift >> is arithmetic (rounding toward minus infinity).
sat_u16, sat_s16 and sat_s18 clamp to 0 to 65535, −32768 to 32767 and −131072 to 131071. Every sum is
formed at full width, so a clamp or a minimum always acts on the exact value.

The prediction does not depend on the measurement::

   A    = D2 * P11                                           (M1)
   Pp01 = sat_s16(P01 + (A >> 5))
   X    = min(A >> 5, 65535)
   B    = D2 * X                                             (M2)
   C    = D2 * P01                                           (M3)
   Pp00 = sat_u16(P00 + (C >> 4) + (B >> 5) + q0)
   Pp11 = sat_u16(P11 + q1)
   thp  = (theta + ((D2 * omega) >> 2)) mod 2^24             (M4)
   omp  = omega

Nor does the gain. The reciprocal of the innovation variance comes from a seed table and one Newton
step::

   S    = Pp00 + r, or 1 if that is 0                        (17 bits)
   lz   = 17 - (bit length of S)                             (0 to 16)
   m    = S << lz                                            (bit 16 set)
   x0   = SEED[m[15:10]]
   y    = (m * x0) >> 16                                     (M5)
   e    = 2^17 - y
   x1   = (x0 * e) >> 16                                     (M6)
   K0   = min((Pp00 * x1) >> (16 - lz), 65535)               (M7)
   K1   = sat_s18((Pp01 * x1) >> (16 - lz))                  (M8)
   P00u = Pp00 - ((K0 * Pp00) >> 16)                         (M9)
   P01u = sat_s16(Pp01 - ((K0 * Pp01) >> 16))                (M10)
   P11u = sat_u16(Pp11 - ((K1 * Pp01) >> 16))                (M11)

SEED[i] = floor(2^32 / (2^16 + 1024·i + 512)) for i = 0 to 63, 17 bits wide (SEED[0] = 65027,
SEED[63] = 32896).

The measurement step needs the phase z, the magnitude and the overflow flag. The element is weak when
it overflowed or its magnitude is below MAG_THRESHOLD::

   nu   = ((z << 8) - thp) mod 2^24, taken as signed 24-bit
   nu18 = nu >> 6

   fresh:    theta = z << 8           omega = 0
             P00 = r   P01 = 0   P11 = p11_init
   weak:     theta = thp              omega = omp
             P00 = Pp00   P01 = Pp01   P11 = Pp11
   else:     theta = (thp + ((K0 * nu18) >> 10)) mod 2^24    (M12)
             omega = sat_s18(omp + ((K1 * nu18) >> 13))      (M13)
             P00 = P00u   P01 = P01u   P11 = P11u

A weak element coasts on the prediction, so its covariance grows and its gain is high when it returns.
A fresh pass starts every element from its measurement, weak or not.

The command term predicts the track to the interval in which the controller applies the command, with
the new rate::

   lead  = (LEAD * omega) >> 1                               (M14)
   track = (theta + lead) mod 2^24

6.3 State bank
--------------

Engine m keeps its 128 elements in its 512x32 state bank. The word address is {e >> 1, w}. The table
below gives the four words of an element. Unused bits are written as 0.

.. table:: State words

   =  ===================================
   w  Content
   =  ===================================
   0  theta in bits 23:0, bits 31:24 zero
   1  omega in bits 17:0, bits 31:18 zero
   2  P00 in bits 15:0, P01 in bits 31:16
   3  P11 in bits 15:0, bits 31:16 zero
   =  ===================================

Each element costs four reads and four writes on port 0 in its 8-cycle slot. A fresh pass ignores the
words it reads and writes all four, so the contents after power-up are never used.

6.4 Schedule and binding
------------------------

An engine starts one element every 8 cycles, and the work of successive elements overlaps. Cycle c of
an element counts from its start, and its measurement arrives in cycle 14. Engine m starts element 2j
+ m in pass cycle P + 8j + m, so cycle 14 is the measurement cycle of section 4.3.

The fourteen multiplications are issued to two pipelined multipliers of two stages each, as the table
below gives. A product issued in cycle c is available in cycle c + 2. M6 forms 2^17 − y as the one's
complement of y with a carry into the multiplier's Booth recoding.

.. table:: Multiplication schedule

   ===  ============  =====  ======  ==========
   Op   Product       Issue  Result  Multiplier
   ===  ============  =====  ======  ==========
   M1   D2 × P11      2      4       0
   M3   D2 × P01      3      5       0
   M2   D2 × X        4      6       0
   M4   D2 × omega    6      8       0
   M5   m × x0        8      10      0
   M6   x0 × e        10     12      1
   M7   Pp00 × x1     12     14      1
   M8   Pp01 × x1     13     15      0
   M12  K0 × nu18     15     17      0
   M9   K0 × Pp00     15     17      1
   M13  K1 × nu18     16     18      1
   M10  K0 × Pp01     17     19      0
   M11  K1 × Pp01     17     19      1
   M14  LEAD × omega  19     21      1
   ===  ============  =====  ======  ==========

The other steps fall between the products. The state words arrive in cycles 2 (P11), 3 (P01 and
P00), 4 (omega) and 5 (theta). Pp01 and X are formed in cycle 4, Pp00 and S in cycle 6, and the
normalization and seed lookup take cycle 7. The predicted phase is ready in cycle 9. The innovation and
the magnitude compare are registered in cycle 14 with K0, and K1 in cycle 15. The new theta and P00
are chosen in cycle 17, omega in cycle 18, and P01 and P11 in cycle 19. The track leaves the engine
in cycle 22, 8 cycles after the measurement.

With an initiation interval of 8, operations of successive elements meet on a resource whenever their
cycles are equal modulo 8, so each multiplier and the state port offer 8 slots. The binding follows
"Resource Sharing and Binding", in its sections on data-dominated circuits (the conflict graph as an
interval graph, coloured by the left-edge algorithm), on register sharing, and on pipelined circuits.
The operations were taken in order of issue cycle, with M12 ahead of M9, and each went to the first
multiplier whose slot was free. The table below gives the resulting occupancy of each slot, with the
element cycle in parentheses.

.. table:: Slot binding

   ====  =============  ============  ============
   Slot  State port     Multiplier 0  Multiplier 1
   ====  =============  ============  ============
   0     read w2 (0)    M5 (8)        M13 (16)
   1     read w1 (1)    M10 (17)      M11 (17)
   2     read w0 (2)    M1 (2)        M6 (10)
   3     write w0 (19)  M3 (3)        M14 (19)
   4     write w1 (20)  M2 (4)        M7 (12)
   5     write w2 (21)  M8 (13)       free
   6     write w3 (22)  M4 (6)        free
   7     read w3 (−1)   M12 (15)      M9 (15)
   ====  =============  ============  ============

The state port cycles are those in which the address is issued. The address is registered at the end
of that cycle and captured by the macro at the next edge, and the read data is captured in its flop
one edge later, ready in cycle c + 3. Reads come before the element's start and the
covariance writes after the measurement step, because the magnitude compare chooses between the
updated and the predicted covariance.

Register needs follow from the lifetimes in the same way. A value that lives longer than 8 cycles is
still needed when the next element produces its own, so it needs one register for each started 8
cycles of its life. The table below gives the values that live longest. Every other intermediate value
lives 8 cycles or less and needs one register.

.. table:: Long-lived values

   ===================  =====  ========  =========
   Value                Ready  Last use  Registers
   ===================  =====  ========  =========
   Pp11                 3      19        3
   Pp01                 5      19        2
   omega read           5      18        2
   Pp00                 7      17        2
   predicted phase thp  9      17        2
   ===================  =====  ========  =========


7 Command Formatter
===================

7.1 Commands
------------

The formatter takes (element, track) from the engines, round robin, reads the element's calibration
word through port 1 of the calibration table, and forms::

   cmd_phase = ((track + (CAL[e][15:0] << 8) + 2^11) >> 12) mod 2^12

The command rounds to the nearest step, with halves rounded up. It leaves on ``cmd_valid``,
``cmd_element`` and ``cmd_phase``, at most one per cycle. The engines never offer two commands in one
cycle during a normal pass, so the commands leave in element order 0 to 255.

7.2 Boundary
------------

``cmd_boundary`` pulses for one cycle for each interval boundary, in cycle b + 2 when edge b accepted
the boundary beat. The controller applies the tile's commands at the next boundary.

7.3 Latency
-----------

The command latency runs from the edge at which the macro captures the extractor's port 0 read of a
finished sum to the edge that drives its command onto the port. Its budget is below. The steps up to the
engine follow from the pass timing of section 4.3. The engine step takes 8 cycles, from the measurement
to its track output flop, because the lead multiplication uses the rate just updated and so follows the
rate update.

.. table:: Command latency budget

   ============================================================  ========
   Step                                                          Cycles
   ============================================================  ========
   bank read and capture at the macro pins                       1
   transport to the extractor                                    1
   entry into the CORDIC in engine order                         0 or 1
   CORDIC, quadrant, eight double-iteration stages, output       10
   transport to the engine                                       1
   innovation, gain products, state add, lead product, track     8
   transport to the formatter, calibration add, output register  4
   total                                                         25 or 26
   limit                                                         32
   ============================================================  ========

The read reaches engine 0 after 13 cycles and engine 1 after 14. The track of element e leaves its
engine in cycle P + 22 + 8·(e >> 1) + (e mod 2), and a track offered in cycle t drives the port in
cycle t + 4, or t + 5 if it waited one cycle for the other engine. The command of element 255 therefore
leaves in cycle P + 1043 = b + 1050, inside the update limit of 1,264 cycles.


8 Memories
==========

8.1 Macros
----------

The seven macros are the PDK's OpenRAM memories ``sky130_sram_1kbyte_1rw1r_32x256_8`` (256x32) and
``sky130_sram_2kbyte_1rw1r_32x512_8`` (512x32). In R0 the port 0 data, mask and clock pins are on the
south face and its address and selects on the west face. Port 1 has its data and clock pins on the
north face and its address on the east face, except addr1[7:4] of the 256x32 and addr1[8:7] of the
512x32, which are on the south face near the south-east corner. The table below lists their use and
the clock that drives each clock pin. Port 1 of a state bank is unused, and its clock pin is tied low,
so twelve macro clock pins are on the clock tree.

.. table:: Memory instances

   =================  ======  ===========  ================================  ==================  ==================================
   Instance           Macro   Orientation  Port 0                            Port 1              Clock pins
   =================  ======  ===========  ================================  ==================  ==================================
   lane bank k (4)    256x32  R0           accumulate write, extractor read  accumulate read     clk0 and clk1 from lane k's gate
   state bank m (2)   512x32  MX           every engine read and write       unused (csb1 high)  clk0 from engine m's gate, clk1 tied low
   calibration table  256x32  R0           register port write and read      formatter read      clk0 and clk1 on ungated clk_trk
   =================  ======  ===========  ================================  ==================  ==================================

Read data leaves a macro after the falling edge, about 6.5 ns after the rising edge at the slow corner,
so every read is captured in a flop placed at the data pins with no logic in between.

8.2 Address maps
----------------

The address maps are given below.

.. table:: Address maps

   =================  =================  ==============================================
   Memory             Address            Word
   =================  =================  ==============================================
   lane bank k        {0, half, j[5:0]}  element 4j+k, I sum in 15:0, Q sum in 31:16
   state bank m       {e[7:1], w[1:0]}   word w of element e (section 6.3)
   calibration table  e[7:0]             CAL[e], offset in 15:0, bits 31:16 stored only
   =================  =================  ==============================================

Addresses 0x80 to 0xFF of the lane banks are not used.

8.3 Contents across reset
-------------------------

Memory contents survive either reset and are undefined after power-up. The first set of every interval
writes without reading, and the first pass after reset is fresh, so no lane sum or state word is read
before it is written. The calibration table must be written by the host before the first pass.

A port 1 read of a word that port 0 writes in the same cycle returns undefined data. A register-port
write to a calibration word in the cycle in which the formatter reads the same word is therefore
delayed by one cycle, and the command uses the old offset.


9 Clocks, Gates and Resets
==========================

9.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. The table below gives them by mode.

.. table:: Clocks and modes

   =========  =======  =======  ==================================
   Mode       clk_trk  clk_cfg  Case analysis
   =========  =======  =======  ==================================
   ``func``   12.0 ns  40.0 ns  ``scan_en`` = 0, ``test_mode`` = 0
   ``shift``  40.0 ns  40.0 ns  ``scan_en`` = 1, ``test_mode`` = 1
   =========  =======  =======  ==================================

Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns in both modes, with 5% OCV at the slow corner
(ss, 1.60 V, 100 C) and the fast corner (ff, 1.95 V, −40 C). The memories have only a typical view and
carry an extra 10%, so figures that rest on them are estimates.

9.2 Clock gates
---------------

Every clock gate is ``sky130_fd_sc_hd__sdlclkp`` behind ``btk_clock_gate``, with its test enable driven
by ``scan_en`` or ``test_mode``. The table below gives each gate and its enable. A gate's enable is also
high while its domain is in reset, because the reset is synchronous.

.. table:: Clock gates

   ============  ==========================  ==============================================================
   Gate          Drives                      Enabled while
   ============  ==========================  ==============================================================
   lane k (4)    lane k logic, bank k clk0   a beat is in the lane pipeline, or an extractor read of bank k
                 and clk1                    is due in the next cycle
   extractor     extractor logic             a pass is running
   engine m (2)  engine m logic, state bank  a pass is running
                 m clk0
   formatter     formatter logic             a track is offered or a command or boundary is in flight
   ============  ==========================  ==============================================================

The register file, the sample front end and the calibration table are on ungated clk_trk, so a
register write to the calibration table is never lost to a stopped clock.

9.3 Clock tree
--------------

The clk_trk tree is laid out from the floorplan. Its root buffer stands beside the clock pin at the
north middle and drives two branches. The north branch runs along the north strip to the four lane
gates and to a tap for the sample capture registers. The central branch runs down the channel
between lane banks 1 and 2 to the central strip, where it drives the extractor, formatter and engine
gates, a tap for the register file, register port and reset synchronizer, and both clock pins of the
calibration table. Each branch splits into a west and an east buffer where it has sinks on both sides,
the side judged by the sink pin's position rather than by its cell's origin. The calibration table's
port-0 clock pin faces the south edge, about 500 um from the central strip by any route, and has a
branch buffer of its own 10 um below it (``clk_trk_central_south``). Every trunk buffer is a
``clkbuf_16``. Each clock gate stands at the centroid of the buffers it drives, and each gate with more
than one load drives a ``clkbuf_16`` beside it (``<gate>_drive``), which drives the subtree, so that the
gate's own output sees one short wire. Below each tap and each gate with 24 registers or more, the
registers first get leaf buffers of the flow's own (``clkbuf_8``, each driving the nearest registers
within 100 um of its group's first), in groups of 4 to 12 sized so that the tree builder's last level
holds at most about ten leaves a region; the builder then makes the levels above them, and the
subtrees of clk_cfg and of smaller gates from its own clusters of at most 12 sinks within 100 um.
Each tied macro clock pin (port 1 of the state banks) has a tie cell of its own beside it.

The table below gives the levels from the pin to a register and the delay of each at the slow and
the fast corner, midway between early and late paths, on the extracted parasitics of run C5's final
database (the flow's OpenRCX extraction at the two corners). ``make clock-tree`` prints these levels
for the register nearest the mean, the earliest and the latest; the ranges cover those three paths.

.. table:: clk_trk levels, run C5

   =====================================  ==============================  ===============  ===============
   Level                                  Cells                           ss_100C_1v60     ff_n40C_1v95
   =====================================  ==============================  ===============  ===============
   root, branch and side buffers          3 ``clkbuf_16``                 1.41 to 1.48 ns  0.54 to 0.55 ns
   entry delay cells                      1 or 2 delay cells              0.53 to 0.94 ns  0.33 to 0.34 ns
   clock gate or strip tap                ``sdlclkp_4`` or ``clkbuf_16``  0.21 to 0.31 ns  0.08 to 0.09 ns
   subtree: the builder's levels          2 or 3 ``clkbuf_16``            1.22 to 1.34 ns  0.29 to 0.53 ns
   own leaf                               1 ``clkbuf_8``                  0.31 to 0.69 ns  0.10 to 0.22 ns
   =====================================  ==============================  ===============  ===============

The expected insertion delay is the sum of the levels on the way to the register nearest the mean:
1.48 + 0.78 + 0.31 + 1.26 + 0.31 ns = 4.14 ns at the slow corner (an engine 1 register) and
0.55 + 0.34 + 0.09 + 0.35 + 0.17 ns = 1.51 ns at the fast corner (a lane 0 register). The entries are
brought to the latest entry's mean arrival with delay cells, first on the placement estimate and again
on the global routes. The expected register insertion delay is
therefore 4.1 ns at the slow corner and 1.5 ns at the fast corner, and ``make clock-tree`` checks the
routed block's mean against it with a margin of 15%, each corner on its own extraction. The top
balances against these figures (integration notes, section 4).

Registers of one entry spread over their subtree: in run C5 the register arrivals spread over
0.90 ns at the slow corner and 0.32 ns at the fast one. The earliest registers are the sample capture
registers on the north tap and lane 0's (unit means 3.91 ns at the slow corner against the block's
4.14 ns); the latest sit on a central-tap leaf under the
third-level net ``clknet_3_7_0_clk_trk_central_tap_net``, which drives 15 leaf buffers over about
0.5 pF and is over the slew limit (run C5's record lists it with the other slew misses).

9.4 Resets
----------

``rst_trk_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins. Each passes through its own
two-flop synchronizer, and the logic of its domain is reset synchronously, so asserting a reset never
changes a flop between clock edges. ``smp_ready`` and ``cfg_ack`` fall on the same edge as the logic
behind them. In ``test_mode`` the synchronizers pass the pin through, and in the shift mode both reset
pins must be held at 1.

A reset of one domain clears only that domain's logic. The clk_trk reset holds the register port's
answer level high, and the clk_cfg side sees it at most 168 ns after the pin falls (four clk_trk edges
and three clk_cfg edges, with one edge lost to metastability on each side). ``rst_trk_n`` must therefore
stay low for at least 240 ns (6 clk_cfg cycles). ``rst_cfg_n`` must stay low for at least 160 ns (4
clk_cfg cycles), which holds the request level low long enough for the clk_trk side to see it. The port
launches a request toward clk_trk only while it sees the answer level low.

What each reset does at the ports is specified in the interface specification, section 6.


10 Scan
=======

Scan replaces every flop. There are eight chains, stitched by placement after global placement: chains
0 to 6 on clk_trk and chain 7 on clk_cfg, on ``scan_in[7:0]`` and ``scan_out[7:0]``. Shift runs both
clocks at 25 MHz with ``scan_en`` and ``test_mode`` at 1. The RTL ties ``scan_out`` to 0 and leaves
``scan_in`` unread, and the flow connects them.

While ``scan_en`` is high every chip select of the seven macros is held inactive, so shifting neither
writes nor reads a memory and the calibration table keeps its contents through scan shift. Capture
cycles (``scan_en`` low, ``test_mode`` high) may still access the memories.

No chain ends on a synchronizer's first stage. The last flop of a chain drives ``scan_out`` directly,
and the first stage of a synchronizer must drive only its second stage to keep its settling time.


11 Floorplan
============

11.1 Outline
------------

Utilization counts standard cells (taps included, fill and decap excluded) and the seven macros over
the core, and is 46%. The five 256x32 macros are 479.78 by 397.5 um and the two 512x32 macros are 683.1
by 416.54 um, together 1.52 mm². With about 0.45 mm² of cells the core is 1.97 / 0.46 = 4.29 mm², and
an aspect ratio of 3:1 gives a core of about 3,590 by 1,195 um.

The frozen netlist of RTL freeze fixed the outline. Its standard cells took 416,622 um² by the synthesis
count and 450,148 um² with each flop at its scan twin's size, and the macros 1,522,640 um². Taps stand
in a checkerboard, one every 28 um of each row, and take 1.64% of the rows' area but none of the
macros' halos. Solving
utilization = (cells + macros + taps) / core = 46% with a height of whole 2.72 um rows and a width of
whole 0.46 um sites at about 3:1 gave a core of 3,623.88 by 1,210.40 um. The die adds 22 sites east and
west and four rows north and south: 3,644.12 by 1,232.16 um, 4,490,139 um². These numbers are now a
limit of this specification: the floorplan writes them as numbers, and a later netlist does not move
the core, the macros or the pins.

A single row of the seven macros would be 3,765 um long, more than the core. Turning the macros would
put their met4 pins on vertical edges and stretch every accumulate around a 480 um side, so the macros
stand in two rows in R0 and MX.

11.2 Bands
----------

The table below gives the bands from north to south.

.. table:: Bands

   =============  ========  ==========================================================================
   Band           Height    Contents
   =============  ========  ==========================================================================
   north strip    150 um    sample capture flops, reference distribution, lane multipliers and adders
   north row      397.5 um  lane banks L0 to L3 in R0 at a pitch of about 900 um, each under its own
                            sample pins, with a channel on each west side (port 0 write) and east side
                            (port 1 address)
   central strip  190 um    extractor in the middle, engines 0 and 1 above their banks, formatter
                            above the calibration table, register file
   south row      416.5 um  state bank S0 (MX), calibration table (R0) in the middle, state bank S1
                            (MX), with channels of about 170 um on both sides of the calibration table
   south strip    40 um     calibration table port 0 wiring and addr1[7:4], scan pins, and the
                            Revision B command wiring
   =============  ========  ==========================================================================

Macros sit on the manufacturing grid with their pin faces on a multiple of 6.9 um (the global routing
grid), with halos that keep standard-cell rows away from their pins. The extractor's reach to L0 and L3
and the engines' reach to their lanes are registered transports of one cycle each.

11.3 Pins and layers
--------------------

The sample bus is on the north edge, with slot k of ``smp_elem_i`` and ``smp_elem_q`` above lane k and
the other sample pins in the middle. The commands are on the east edge, and in Revision B on the middle
third of the south edge. The register port, ``clk_cfg`` and ``rst_cfg_n`` are on the west edge. The scan
pins are on the south edge in its west and east thirds. The middle third of the south edge holds no pin
in the base revision.

Signals use met1 to met4. The grid has met1 rails, met4 straps and met5 straps, and met5 carries power
only. The memories block met4 except at their ring sides and met1 to met3 over nearly their whole area,
so their rings are joined from met5. The met5 straps run east to west on the chip's met5 pitch and
offset and are the block's supply pins. The static drop is at most 3% on each rail, with each memory
taken as 6 mW.

11.4 Revision B
---------------

Revision B keeps the base floorplan, the macros, the clock tree and every pin but the 22 command
pins, which move from the east edge to the middle third of the south edge (1,214.7 to 2,429.4 um
from the west edge). They stand in two groups at the mouths of the two channels beside the
calibration table, not under it: 12 pins from 1,481.9 to 1,512.2 um and 10 from 2,134.6 to 2,159.5 um
in runs F6 and C5. The command nets run from
the formatter in the central strip down those channels and through the south strip; the ECO
repairs and routes again only the nets that it disturbs.


12 Timing Budgets
=================

The budgets below are derived at the slow corner. At the register-to-register level 12.0 ns less the
0.36 ns uncertainty, 5% OCV on the path, clock-to-Q, setup and the scan mux leaves about 10.3 ns. A
port budget is the period less the stated external delay and the uncertainty.

.. table:: Timing budgets

   =================================  ====================================  =====================
   Path                               Budget                                Left inside the block
   =================================  ====================================  =====================
   register to register, clk_trk      12.0 ns                               about 10.3 ns
   sample input pin to capture flop   4.2 ns input delay (Revision B 5.4)   7.44 ns (6.24 ns)
   command flop to pin                4.8 ns output delay (Revision B 6.6)  6.84 ns (5.04 ns)
   ``smp_ready`` flop to pin          4.8 ns output delay (Revision B 6.6)  6.84 ns (5.04 ns)
   register port in and out, clk_cfg  16 ns on 40 ns                        23.64 ns
   macro read data to capture flop    data about 6.5 ns after the edge      about 5 ns
   =================================  ====================================  =====================

No output budget is stated for ``smp_ready``, so it carries the tighter of the two clk_trk output
budgets, which is the command budget in both revisions. These budgets apply in function mode. In shift
mode every port keeps 16 ns of its 40 ns period in both revisions. A full adder takes about 1.2 ns at the slow corner, so no stage holds more than about eight
adder delays. The lane multiplications (8 by 16 bits) take one stage and the complex add a second, the
engine multipliers (18 by 18 bits) take two stages, and adders are synthesized as parallel-prefix
adders. Every input is captured in a flop at its pin with no logic ahead of it and every output is
driven straight from a flop, so the port budgets hold only wire and one flop. The first placed run must
reach a worst setup slack of −0.6 ns or better, with scan, clock gates, OCV and uncertainty in.


13 Verification
===============

The bit-accurate reference model (``model/btk_model.py``) implements sections 2 to 7 at transaction
level, with the update pass taken at the boundary. The self-checking testbench compares every command
with the model's. Its workload run offers a set every 80 cycles at the shortest interval and prints the
figures below, which the sign-off configuration holds to their limits.

.. table:: Measured figures

   ==================  ==================================================================  =====
   Figure              Measured as                                                         Limit
   ==================  ==================================================================  =====
   ``update_cycles``   longest time from a boundary to the last command of its pass        1,264
   ``set_cycles``      longest time from the first offered beat to the last accepted beat  80
   ``latency_cycles``  longest command latency (section 7.3)                               32
   ==================  ==================================================================  =====
