=========================
rbf_slice specification
=========================

Design
======

``rbf_slice`` is one slice of the receive beamformer of a 64-element
ultrasound probe ASIC. It takes the samples of CHANNELS elements (6 as built)
and forms two receive lines at once. Every channel delays its samples through
its own SRAM ring, interpolates them to a fine delay with a four-tap polyphase
FIR per line and weights them with an apodization gain. For each line an adder
tree sums the channels, and the sum is added to the 24-bit partial sum that
arrives from the slice to the west. With 6 channels, 11 slices in a chain form
the full aperture of 64 elements, and the last of them uses 4 channels and
leaves the other two at zero weight. The slice runs on ``core_clk`` at
120 MHz, and its registers are loaded through a handshake port on the
asynchronous ``port_clk`` at 20 MHz.

Data flow of one channel::

  adc_data -> input registers -> SRAM ring (1,024 samples)
           -> window line 0 -> FIR line 0 --+
           -> window line 1 -> FIR line 1 --+-> apodization -> truncation
                                                  -> tree line 0, tree line 1

Slice level::

  trees -> alignment buffer -> add stage <- relay <- input register <- psum_in
                                   |
                                   +-> output register -> psum_out

The focus unit of the channel steps the read pointer of both lines once per
output and gives each line its interpolation phase. The line controller
(``rbf_line``) counts the periods of a scan line and tells every channel when
to prime its windows, when outputs are due and when the aperture opens.

CHANNELS may be set from 6 to 8, the range for which the floorplan places the
SRAM row. The adder trees always have three levels, so the timing in this
document holds for every value in that range. Each channel
has one SRAM, so the slice holds CHANNELS macros.

CHANNELS is 6 in the built slice. The first full-size placement at 8 channels
gave 50,871 placed cells (41,371 at synthesis), and the count scales with the
channels, so 6 channels come nearest the size of about 31,000 cells that the
requirements set (Requirements, Function). At 6 channels the first revision
also adds about 6 x 37 cells, well inside its limit of 300 instances.

Numbers in this document are two's complement where they are called signed.
A format m.f has m integer bits and f fraction bits. "Clock e" names a rising
edge of ``core_clk``, and a register "loaded at e" shows its new value in the
clock cycle that follows e.

Samples and memory
==================

Each channel takes a 12-bit signed sample from ``adc_data`` (channel c in bits
12c+11 to 12c) in every clock in which ``adc_valid`` is sampled high. The ADC
strip asserts ``adc_valid`` in every fourth clock, and the slice relies on
that spacing, so other spacings give unspecified sums until the next line
start after the spacing is restored. In clocks without ``adc_valid`` the
slice ignores ``adc_data``, whatever it holds.

``adc_valid``, ``adc_start`` and ``adc_data`` each pass through exactly two
registers before any logic uses them: one at the pins in the slice and one in
each channel. The counts are equal in every channel and for all three
signals, so every channel sees the sample and its flags in the same clock.

Each channel counts its samples with a 13-bit write count W, which core reset
sets to 0 and every sample increments (mod 8192). Sample k of the stream since
reset (k = W when it is written) is stored in SRAM word (k div 2) mod 512, in
bits 11:0 when k is even and in bits 27:16 when k is odd. The write uses the
bit mask, so the other half of the word keeps its sample. Bits 15:12 and 31:28
are never written nor used. The SRAM contents are not reset, so after a reset
the ring still holds the older samples. The ring holds the newest 1,024
samples. Ring address a (0 to 1,023) names the half-word of sample k with
k mod 1024 = a.

Output period and slot schedule
===============================

Each channel works in output periods of four clocks, each with four SRAM
slots. The period that writes sample j of a line is called period j of that
line. Let clock a be the edge at which the pins sample ``adc_valid`` for that
sample. Within the period the channel builds one SRAM request per clock, the
request is registered, and the SRAM performs it at the following edge:

====  ==============================  ===========  =========  ========
slot  request                         built after  SRAM edge  capture
====  ==============================  ===========  =========  ========
0     write sample j                  a+1          a+3        none
1     read for line 0                 a+2          a+4        a+5
2     read for line 1                 a+3          a+5        a+6
3     refill, used only for priming   a+4          a+6        a+7
====  ==============================  ===========  =========  ========

The read data go straight from the SRAM pins into a capture register, which
loads at every edge. A read in period j therefore sees every sample up to and
including sample j, and none written later. Slots 1 and 2 read only in the
periods that the line controller marks for priming or output, and slot 3 only
in the two priming periods described below.

Focus
=====

Each channel has one second-order delay accumulator, shared by both lines. It
is loaded at every line start from the active register set and stepped once
per output:

========  ===================  ====================================
quantity  format               range and rule
========  ===================  ====================================
pos       unsigned 13.28       wraps mod 8192 samples
rate      unsigned 1.28        held within 0 and 1.0
ACCEL     signed 4.28          programmed, constant during a line
STEER_l   signed 13.3          programmed per line l (0 or 1)
========  ===================  ====================================

For output n of a line (n = 0, 1, ...), in units of 2\ :sup:`-28`:

* pos_0 = POS0 and r_0 = min(RATE0, 2\ :sup:`28`).
* pos_{n+1} = (pos_n + r_n) mod 2\ :sup:`41`.
* r_{n+1} = min(max(r_n + ACCEL, 0), 2\ :sup:`28`), with the sum formed
  exactly.

Because the rate never exceeds 1.0, a read pointer advances by at most one
sample per output. Each line takes the position at 1/8 sample and adds its
steering offset:

* q = ((pos_n div 2\ :sup:`25`) + STEER_l) mod 2\ :sup:`16`.
* The pointer p is q div 8 (13 bits) and the phase is q mod 8.
* The ring address of the newest sample used is A = (S + p + 2) mod 8192,
  where S is the write count W of sample 0 of the line. The top word of the
  window is T = (A div 2) mod 512, and the half bit is h = A mod 2.

Output n interpolates at p + phase/8 between samples p and p+1 of the line,
and uses samples p-1 to p+2 (sample indices relative to sample 0 of the
line, which may be negative). A pointer that wraps past 8191 continues at 0.

Fraction widths follow from the line length. ACCEL rounded to the nearest
2\ :sup:`-28` is within 2\ :sup:`-29` of its ideal value, and RATE0 and POS0 as well.
At output n the position error is at most (n(n-1)/2 + n + 1) · 2\ :sup:`-29`,
which at n = 8191 is 33,550,337 · 2\ :sup:`-29`, just under 1/16 sample.

Windows and priming
===================

Each line of a channel has a window of three words, W0, W1 and W2 (six
samples), which hold the SRAM words T-2, T-1 and T (mod 512). Let the six
samples be numbered 0 to 5 as W0 bits 11:0, W0 bits 27:16, W1 bits 11:0 and so
on. The sample at ring address A is number 4 + h, and the samples used by the
FIR are numbers 4 + h - k for k = 0 to 3.

The line controller marks periods of a line with LINE_DELAY = D and
LINE_LENGTH = L:

=======  =====================  ==============================================
mark     periods                reads and window loads
=======  =====================  ==============================================
prime    D-1                    slot 1 reads word T-2 of line 0 into its W0,
                                slot 2 word T-2 of line 1 into its W0, slot 3
                                word T-1 of line 0 into its W1
first    D                      slots 1 and 2 read word T of each line into
                                W2, without shift. Slot 3 reads word T-1 of
                                line 1 into its W1
output   D+1 to D+L-1           slots 1 and 2 read word T of their line. When
                                T differs from the T of the previous period,
                                the window shifts first (W0 takes W1, W1
                                takes W2), then W2 takes the new word. When T
                                is unchanged, only W2 is reloaded
=======  =====================  ==============================================

Periods D-1 and D use T of output 0, because the position is held until
period D. The window of output n is complete after the top read of period
D+n. A word is loaded one clock after its capture, so line 0 loads at a+6,
line 1 at a+7 and slot 3 at a+8 of the period.

A sample is right only when it was written, and not yet overwritten, when its
word was read. With lag_n = D + n - p_n this holds for every sample of output
n when lag_m is within 2 to 1,022 for every output m from 0 to n. The top read
of period D+n needs sample p_n+2, written in period p_n+2 <= D+n, and the
oldest sample p_n-1 is overwritten only in period p_n+1,023. The lower words
were read earlier, as the top words of earlier outputs. A line that starts
below the minimum LINE_DELAY can therefore give wrong outputs even after its
lag has come into range: with a rate below 1.0, words that periods D-1 and D
read before their samples were written stay in the window until the top word
has moved past them (for example D = 2, every channel at POS0 = 4.0, rate 0,
steering 0, L = 30).

* The minimum LINE_DELAY of a slice is D = max(2, p_0 + 2) over every channel
  and both lines, with p_0 taken from POS0 and STEER_l as a signed number.
  The register cannot hold less than 2, because priming needs period 1 or
  later.
* The largest lag is 1,022 samples. Since lag grows by 1 - (p_{n+1} - p_n)
  per output, a rate below 1.0 makes it grow over the line, and D + n - p_n
  must stay within 1,022 up to n = L-1.

In every output period each channel checks both lines with
e = (S + D + n - A) mod 8192, which equals lag_n - 2 mod 8192. A value of e
above 1,020 sets the RANGE status bit. The output is then computed from
whatever the window holds.

Interpolation FIR
=================

Each line of each channel has a four-tap FIR with one of eight phases. The
coefficients are the Keys cubic interpolator (a = -1/2) at fraction f =
phase/8, scaled by 256 and rounded to the nearest integer (no value falls on
a half):

* c0(f) = 128 (-f\ :sup:`3` + 2f\ :sup:`2` - f), weight of sample p-1
* c1(f) = 128 (3f\ :sup:`3` - 5f\ :sup:`2` + 2), weight of sample p
* c2(f) = 128 (-3f\ :sup:`3` + 4f\ :sup:`2` + f), weight of sample p+1
* c3(f) = 128 (f\ :sup:`3` - f\ :sup:`2`), weight of sample p+2

=====  ====  ====  ====  ====
phase  c0    c1    c2    c3
=====  ====  ====  ====  ====
0      0     256   0     0
1      -12   247   23    -2
2      -18   222   58    -6
3      -19   186   100   -11
4      -16   144   144   -16
5      -11   100   186   -19
6      -6    58    222   -18
7      -2    23    247   -12
=====  ====  ====  ====  ====

Every row sums to 256. The values are stored as signed 10-bit constants.

With x(i) the sample of the line at index i, taken from the window:

* acc = c0·x(p-1) + c1·x(p) + c2·x(p+1) + c3·x(p+2), exact, from -655,328
  to 655,072 (phase 4 with every sample at full scale and the sign of its
  tap), so it fits 21 bits signed.
* y = floor(acc / 128), a 14-bit signed FIR output at twice the sample scale
  (one fraction bit), from -5,120 to 5,117.

The FIR performs one multiply-accumulate per clock in the order x(p+2),
x(p+1), x(p), x(p-1), starting in the clock after the line's window loads
word T. The coefficient is registered before the multiply, and the product
takes two stages, the second of which also accumulates.

Apodization and truncation
==========================

One multiplier per channel serves both lines, line 0 in one clock and line 1
in the next. Each channel has an 8-bit unsigned weight APOD (0 to 255) and a
13-bit unsigned APERTURE. For output n:

* g = APOD when n >= APERTURE, else 0.
* The product P = y · g is 22 bits signed and is registered in full.
* The truncation stage takes t = floor(P / 16), bits 21:4 of P, 18 bits
  signed. It is a separate unit, whose two registers hold t of line 0 and
  line 1.

Trees and the partial-sum chain
===============================

For each line a three-level adder tree with one register after each level
sums t over all channels. The tree output is 21 bits signed (18 plus 3) and
cannot overflow. The root sits at the slice centre.

The partial-sum path has four registers: an input register at the west pins,
a relay register, the add register at the slice centre and the output
register at the east pins. ``psum_in`` and ``psum_out`` carry line 0 in bits
23:0 and line 1 in bits 47:24. An upstream sum sampled at the west pins at
clock e leaves the output register at clock e+3, so the next slice samples it
at e+4, exactly four clocks later.

The add stage of a slice that is not the chain head adds, per line,
``psum_out = (psum_in + own) mod 2^24``, where own is the tree sum sign
extended to 24 bits. It takes own from a two-entry alignment buffer:

* The tree pushes every own sum of the line into the buffer at clock a+21 of
  period D+n.
* When an upstream sum reaches the add register, the oldest entry is removed
  and added. An upstream sum that finds the buffer empty passes unchanged and
  sets EMPTY.
* An own sum that finds both entries taken is dropped and sets FULL. A sum
  removed in the same clock frees its entry first, so a push into a full
  buffer with a removal in that clock is kept.
* A sum pushed at clock e is available from clock e+1 on. There is no bypass
  in the clock of the push.
* The buffer is emptied at every line start, at clock a+1 of period 0 (the
  clock after ``adc_start`` is sampled). An upstream sum added in that clock
  still uses the oldest entry, and every entry left afterward is discarded.
  This keeps a sum left from a broken line from shifting later lines.

The chain head (CONTROL.CHAIN_HEAD set) ignores ``psum_in`` and
``psum_in_valid``. Its add register takes own + 0 at clock a+21 of period D+n,
and it drives ``psum_out_valid`` itself.

A slice at chain position p (the head at 0) is programmed with LINE_DELAY
D_p = D_0 + p - 1 for p >= 1. Let d_p be the clock at which slice p samples
``adc_valid`` for a sample, less the clock at which the head samples it.
Own sum n of slice p is then pushed 4 - d_p clocks before the upstream sum n
reaches its add register. The chain works for d_p from -3 to 3, when every
own sum waits 1 to 7 clocks and at most two wait at once.

The wait depends on d_p alone, so the same range holds at the tail of the
chain of 11 slices (p = 10). The tail is programmed with D_10 = D_0 + 9, which
puts the next line start no earlier than period D_0 + L + 15 of the head's
line and limits D_0 to 8,182. The tail's channels must keep D_0 + 9 + n - p_n
within the largest lag of 1,022 samples. Each channel adds a term of -81,600
to 81,552 (a FIR output of -5,120 to 5,117 times 255, over 16), so 64 elements
at full scale give partial sums of -5,222,400 to 5,219,328. These fit the
24-bit range of -8,388,608 to 8,388,607, and the chain does not wrap for any
ADC samples.

Line control
============

Lines start and stop
--------------------

A line starts when ``adc_start`` is sampled high together with
``adc_valid``. That sample is sample 0, and its write count is S, which keeps
lines that start on odd samples aligned. ``adc_start`` without ``adc_valid``
is ignored. The line controller counts periods j = 0, 1, ... from the start
and marks prime (j = D-1), first (j = D) and output (D <= j <= D+L-1). The
first output's top word is read in period D, and one output per line follows
in every period, L in all. An output is due at the pins of the head 4(D+n) +
22 clocks after ``adc_start`` was sampled (see the pipeline section).

Commit and shadow copy
----------------------

Every register that shapes a line has a shadow copy, written by the register
port, and an active copy, used by the datapath. At a line start the active
copies take the shadow values only if CONTROL.COMMIT is set. The copy clears
COMMIT, which reads back as set until then. Without COMMIT the active set is
kept, so the line repeats the previous focus. With a the clock that samples
``adc_start``, the copy takes COMMIT and every register write whose access
clock (defined in the interface specification, section Register port) is
a-1 or earlier. A write with access clock a or later lands after the copy,
COMMIT included. The sequencer writes COMMIT last, and must not write shadow registers between
setting COMMIT and reading it back as clear, so a set is never torn across a
line start.

LINE_DELAY, LINE_LENGTH and all channel registers are shadowed. CHAIN_HEAD
is not shadowed. Written with access clock A, it acts from clock A+2, so it
should be changed between lines. Written during a line, the new role takes the
own sums pushed at A+2 or later and the upstream sums that reach the add
register at A+2 or later (sampled at the west pins at A or later).

Line spacing and the early start
--------------------------------

The next ``adc_start`` must come no earlier than period S_next = D + L + 6 of
the current line, counted in every slice with its own LINE_DELAY, so the
last slice of the chain sets the rule. The six periods cover the pipeline,
the wait of the last own sum for its upstream sum and the buffer clear.

A start in an earlier period (S_next < D + L + 6) sets EARLY and ends the
current line at once. Its own sums whose push clock is clock a+1 of the new
start or later are discarded (in the head, they never reach the add
register), the buffer is emptied,
the new line starts as usual, with its own shadow copy if committed, and its
windows are primed again. A start after reset, before any line, is not early.

Status
------

The sticky status bits are set by these events and cleared by writing 1
(fields in the interface specification, section Registers):

======  ======================================================
bit     set when
======  ======================================================
RANGE   e > 1,020 for any line of any channel in an output period
EARLY   a line starts before period D + L + 6 of the current line
EMPTY   an upstream sum finds the alignment buffer empty
FULL    an own sum finds the alignment buffer full and is dropped
======  ======================================================

Pipeline timing
===============

For output n of a line, with a the sampling clock of sample D+n (a = 4(D+n)
after the sampling clock of ``adc_start``), each register stage loads at:

===========================================  ============  ============
stage                                        line 0        line 1
===========================================  ============  ============
input registers, pins and channel            a, a+1        a, a+1
SRAM write of sample D+n                     a+3           a+3
SRAM read of word T, capture                 a+4, a+5      a+5, a+6
window word T                                a+6           a+7
FIR operands (tap k = 0 to 3)                a+7+k         a+8+k
FIR partial products                         a+8+k         a+9+k
FIR accumulator, final value                 a+12          a+13
apodization operands                         a+13          a+14
apodization partial products                 a+14          a+15
apodization product P                        a+15          a+16
truncation registers                         a+16, a+17    a+17
tree levels 1, 2, 3                          a+18 to a+20  a+18 to a+20
add register (push into buffer, or head)     a+21          a+21
output register (head)                       a+22          a+22
===========================================  ============  ============

In the head, ``psum_out_valid`` is therefore high in the clock after edge
4(D+n) + 22, counted from the edge that samples ``adc_start``, for one clock
per output. In every slice a line occupies its pipeline for D + L + 6
periods. Throughput is one output per line every four clocks, sustained over
the line.

Revisions
=========

Two revisions follow the frozen base design. Each is a change on the routed
database of the base, made independently of the other: revision 1 waits for
approval, so revision 2 does not contain it. The two change different units
(revision 1 the truncation stage of every channel, revision 2 the add stage
and the register file), so either can be taken alone.

Revision 1 (ECO 1) rounds each apodized product P to the nearest value instead
of truncating it:

* t = floor((P + 8) / 16), which is P[21:4] + P[3] on 18 bits. Halves go
  toward positive for either sign, and the term range stays -81,600 to 81,552.
* The sum cannot carry out of 18 bits, because P stays below 1,304,836.

=============  ================  ============
P              base (truncate)   revision 1
=============  ================  ============
8              0                 1
-8             -1                0
7              0                 0
9              0                 1
-7             -1                0
-9             -1                -1
24             1                 2
-24            -2                -1
=============  ================  ============

Revision 2 (ECO 2) adds a sticky overflow flag per line in the two free STATUS
bits (register 0x05):

=====  ==========  ============================================================
bit    name        set when
=====  ==========  ============================================================
4      OVERFLOW0   line 0's add stage of a slice that is not the head adds an
                   own sum and an upstream sum of one sign, and the 24-bit
                   result has the other sign
5      OVERFLOW1   the same for line 1
=====  ==========  ============================================================

A flag is set at the clock that loads the add register, one clock before
``psum_out`` shows the sum. It is never set in the head, nor by a sum that
reaches exactly 8,388,607 or -8,388,608, nor when the own-sum buffer is empty
(the upstream sum passes unchanged and EMPTY is set). It stays set until a
write of 1 to its bit or core reset, and an overflow in the clock of the
clearing write sets it again, as for the other status bits. Port reset leaves
it. At 64 elements the full-scale partial sum is -5,222,400 to 5,219,328, so a
chain of valid weights never sets it (section Trees and the partial-sum chain).
Bits 15:6 of STATUS read 0.

Each revision has its own REVISION byte in CONFIG bits 15:8, 0x02 for revision
1 and 0x03 for revision 2, while the base keeps 0x01 (section Registers of the
interface specification). The byte is a constant in the read multiplexer. In
the routed base, IDENT bit 9 is read through an AND term of the decode of
offsets 0 and 1 with address bit 0 low, and CONFIG bit 8 through an AND term
of the same decode with address bit 0 high. Each revision ties the address
input of the bit 9 term high, so that bit 9 reads 1 at offsets 0 and 1, and
revision 1 also ties the address input of the bit 8 term low. No cell is
added for the byte.

Netlist freeze
--------------

The revisions are made on a frozen base netlist. The first freeze (releases
1.0 and 1.1) was synthesized with state machine extraction, which recoded the
register port's sequence ``u_regport.stage`` to one-hot and kept the RTL's
register names on flops that held other bits. Sign-off's equivalence of the
routed netlist with the RTL then passed or failed with the draw of sampled
points (design review, row E7). The base was therefore synthesized again from
the same RTL without state machine extraction and frozen again for release
1.2. Its outline, pins, pin order, SRAM places and power grid are those of
release 1.1, and both revisions were made again as ECOs on its routed
database.

The third freeze (release 1.3) clocks the stages that take a new value once
or twice per output sample through clock gates (section Clocking), because
their clock pins and leaves spent most of the block's power (run 26). The
function at the ports, the register map and the outline are unchanged. Both
revisions were made again as ECOs on this base, with their patches applying
to the new RTL unchanged.

The fourth freeze (release 1.4) holds the register port's front end to one
performance and one acknowledge of each request across either reset, and
drives the SRAMs' enable, write and read inputs from registers without a
reset (interface specification, section Resets). The function at the ports
outside a reset, the register map and the outline are unchanged. Both
revisions were made again as ECOs on this base, with their patches applying
unchanged.

Floorplan
=========

Outline and utilization
-----------------------

The outline is a 5:1 rectangle, long side east-west, fixed at RTL freeze. The
core area is sized so that the standard cells after scan replacement and the
SRAMs fill 46% of it, which leaves room for the wiring of the trees and the
partial-sum bus over a shallow block. The netlist of the first freeze has
0.687 mm2 of cells after scan replacement (686,825 um2, and 686,917 um2 in
the second, which gives the same outline) and 6 SRAMs of 416.64 x 191.34 um
(0.478 mm2), so

* core area = (0.687 + 0.478) / 0.46 = 2.533 mm2,
* the die is 5H x H with the core inset by 16 sites (7.68 um) east and west
  and by two rows (7.56 um) north and south, and the core height is rounded to
  whole rows of 3.78 um: 187 rows,
* core 3,594.24 x 706.86 um (2.541 mm2, utilization 45.9%), die 3,609.90 x
  721.98 um (2.606 mm2).

The outline is frozen since, so the floorplan script takes the 187 rows as a
setting and prints the rows that the netlist's own area would give. The
clock-gated netlist of the third freeze has 670,003 um2 of cells after scan
replacement, which would give 185 rows, so it starts at 45.2%.

SRAM row
--------

The SRAMs (416.64 um wide and 191.34 um deep) form one row along the south
edge of the core, orientation MX so that their pins face north, with channel 0
at the west end. Each channel owns a column of 3,594.24 / 6 = 599.04 um, and
each SRAM is centred in its column, so every gap between two SRAMs is
599.04 - 416.64 = 182.40 um and the row leaves 91.20 um at each end
(6 x 416.64 + 5 x 182.40 + 2 x 91.20 = 3,594.24 um). The gap nearest the slice
centre, between channels 2 and 3, must be at least 80 um wide and holds the
register port front end under the south pins. The script stops if a gap would
fall under 15 um, in which case the SRAMs must be turned 90 degrees (191 um
wide and 417 um deep), with the pins facing their channel's logic.

The other four gaps and the two ends keep no rows and lie under a placement
blockage up to the SRAMs' top edge. This follows the plan's gaps of about 15 um,
whose rails would have reached no TopMetal1 strap.
At 182.40 um each gap is crossed by two TopMetal1 straps of each supply and
could hold rows, so the 1,094.4 x 193.3 um of blocked area (0.21 mm2, 8% of
the core) is area that a later revision can recover. The base keeps it
unchanged.

Columns and band
----------------

Each channel owns a column of the core width divided by CHANNELS (599.04 um)
above its SRAM. The SRAM request and capture registers sit within 30 um of
the SRAM pins, the windows, FIRs and apodization above them, and the focus
unit and the channel registers near the north edge under the channel's ADC
pins. The adder trees and the partial-sum path share one east-west band across
the middle of the logic region, with the tree roots and the add stage at the
centre and the partial-sum pins at the band's height on both edges. The relay
register stands at three eighths of the core width, 0.45 mm from the add
stage, because the add stage's adder follows its wire while the 1.35 mm from
the input register is wire alone.

Every flop of the kit has a reset pin, so the flops that the RTL leaves
without reset hold it with a tie-high cell. Global placement sets one tie
cell beside each tied pin, and the placement stage then lets the pins of each
neighbourhood share one, at most 7 pins within 50 um of the first, so that
each tie net has room under the fanout limit of 8 for the pin that an ECO
stage moves onto it. The ECO stages pass over a tie net that already holds 8.

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - pins
     - edge
   * - ``adc_data`` of channel c
     - north, above column c
   * - ``adc_valid``, ``adc_start``, ``core_clk``, ``core_rst_n``
     - north, centre
   * - ``psum_in_valid``, ``psum_in``
     - west, in the band
   * - ``psum_out_valid``, ``psum_out``
     - east, each bit at the height of its ``psum_in`` twin
   * - ``reg_*``, ``scan_*``, ``port_clk``, ``port_rst_n``
     - south, in the centre gap, on Metal2 and Metal4

Signals use Metal1 to Metal5, with Metal2 and Metal4 vertical and Metal3 and
Metal5 horizontal. Long east-west buses use Metal3 and Metal5. Metal5 is the
only signal layer over the SRAM row, whose macros use Metal1 to Metal4.
TopMetal2 belongs to the chip top.

Power grid
----------

The grid has Metal1 rails, Metal5 straps over the SRAM row joined to the
SRAMs' Metal4 supply pins, and TopMetal1 straps across the die, which carry
the block's supply pins. The static IR drop budget is 3% of the supply on each
of VDD and VSS, shared with the chip top, whose drop adds to it.

Clocking
========

``core_clk`` enters at the north centre and is built as one balanced tree over
the logic region, with a skew goal of 300 ps among registers at the slow
corner. The tree builder balances the branches behind the clock gates only
coarsely, so buffers are put in front of each clock gate or leaf whose
earliest register is more than 0.17 ns ahead of the latest, and never so many
that its latest register becomes the latest of all. The latest is taken once,
before the first buffer is added, and each buffer is counted at the delay
measured on the buffers of the round before. A net that drives a clock gate
is no leaf, so a register on it is delayed at its own clock pin. A register on a trunk net
is delayed at its own clock pin instead, since a buffer ahead of the trunk
would delay the whole subtree below it. The tree is built and balanced on
placement estimates in which clock wires carry 0.166 fF/um and 0.44 ohm/um at
the slow corner, as the extraction of the routed block gives. The via cuts
are left out of that resistance, because they sit at the pins and barely
delay the clock. Even so, the extraction spreads the registers about 0.1 ns
wider than the estimate, which sets the 0.17 ns. The SRAM clock
pins are clocked about 0.7 ns ahead of the registers around them, each from a
tree net within 500 um of its pin. Their inputs need 0.85 to 0.91 ns of hold at the slow corner, so
the early clock meets hold without delay cells. Their read data arrive 6.4 to
6.7 ns after the SRAM clock, which leaves 8.333 + 0.7 - 6.7 - 0.25 = 2.08 ns
for wire, setup and variation before the capture register.

The port budgets at the slow corner, with 250 ps of setup uncertainty:

=========================  =======  ===========  ========================
ports                      period   delay        path left in the slice
=========================  =======  ===========  ========================
``adc_*`` in               8.333    3.3          4.78 ns to the pin register
``psum_in*`` in            8.333    3.0          5.08 ns to the input register
``psum_out*`` out          8.333    3.0          5.08 ns from the clock pin
``reg_*`` in and out       50       27           22.75 ns
``scan_*`` in and out      40       18           21.75 ns
=========================  =======  ===========  ========================

``port_clk`` is asynchronous to ``core_clk``. The register port crosses
through two-flop synchronizers, with its address, data and read data held
stable while their qualifier crosses. Each reset is asserted asynchronously
and released through a two-flop synchronizer in its own clock domain, which is
bypassed when ``scan_mode`` is high.

The shadow and active register banks are clocked through instantiated clock
gates (``rbf_clock_gate``), whose test enable is ``scan_en``, so that every
register is clocked during shift. The datapath stages that take a new value
only in some clocks of the four-clock sample period are gated the same way,
each by its own enable, so that a stage sees an edge only in a clock that
writes it:

=====================  ==================================  =====================================
stage                  registers                           enable in the clock before the edge
=====================  ==================================  =====================================
window, newest word    ``top``, its odd flag and phase     a top word is captured
window, middle word    ``middle``                          a top word with shift, or a middle word
window, oldest word    ``bottom``                          a top word with shift, or a bottom word
focus, write count     ``write_count``, ``base``           ``sample_valid``, or reset
focus, rate            ``rate``                            output period in slots 0 and 3, or slot 2 at line start
focus, position        ``position``                        output period in slot 1, or slot 2 in an output period or at line start
focus, carry           step carry                          output period in slots 1 and 3
focus, offset          ``offset``                          slots 3 and 0
focus, line pointers   address, phase and shift of a line  slot 0 for line 0, slot 1 for line 1
apodization operands   ``operand``, ``gain``               phases 3 and 0 (line 0, then line 1)
apodization rows       product sum and carry rows          phases 0 and 1
apodized product       ``product``                         phases 1 and 2
=====================  ==================================  =====================================

The truncation stage, the adder trees and the partial-sum stages stay on the
free-running clock. The upstream sum arrives at any phase, and revision 2's
flags join the add stage's clock leaf and clear in any clock. The trees and
the truncation stage spend less than 2 mW each at the workload (run 26).

The tree's leaves carry up to 8 register clock pins, the cells' fanout limit.
Leaves that hold an ECO site register keep at most 6, so that each has room for
two new flops. A sink beyond six moves to the nearest leaf within 150 um that
has room and the same clock source (the clock gate or port above it), and
where none has room, the rest go to a new leaf buffer of the same kind on the
same parent net, or one level up where that net is full. The tree builder
puts its root buffer on every level above the leaves, so the root is an 8x
buffer like the levels.

Scan
====

Scan is full, with mux-D scan flip-flops inserted after synthesis and
stitched by location. Chains 0 to 6 hold the ``core_clk`` registers and chain
7 the ``port_clk`` registers, so no chain mixes clocks and no lockup latch is
needed. In mode ``func``, ``scan_en`` and ``scan_mode`` are 0. In mode
``shift``, both are 1 and both clock ports carry the 25 MHz scan clock. In the
RTL ``scan_out`` is tied low.
