=====================
rbf_slice interface
=====================

The slice has two clock domains. ``core_clk`` (120 MHz) runs the datapath, the
partial-sum chain and every register of the address map. ``port_clk``
(20 MHz, asynchronous) runs only the front end of the register port, which
passes each access to the core through a four-phase handshake. This document
gives what is seen at the pins, and the rbf_slice specification gives the
function behind them.

Ports
=====

All inputs are sampled and all outputs launched at the rising edge of their
clock. Input and output delays are the budgets of the sender or receiver
outside the slice.

=====================  ===========  ===  ======  ============  ==================
port                   width        dir  edge    clock         timing
=====================  ===========  ===  ======  ============  ==================
``core_clk``           1            in   north   (clock)       8.333 ns
``core_rst_n``         1            in   north   async         active low
``adc_valid``          1            in   north   core_clk      input 3.3 ns
``adc_start``          1            in   north   core_clk      input 3.3 ns
``adc_data``           12·CHANNELS  in   north   core_clk      input 3.3 ns
``psum_in_valid``      1            in   west    core_clk      input 3.0 ns
``psum_in``            48           in   west    core_clk      input 3.0 ns
``psum_out_valid``     1            out  east    core_clk      output 3.0 ns
``psum_out``           48           out  east    core_clk      output 3.0 ns
``port_clk``           1            in   south   (clock)       50 ns
``port_rst_n``         1            in   south   async         active low
``reg_req``            1            in   south   port_clk      input 27 ns
``reg_write``          1            in   south   port_clk      input 27 ns
``reg_addr``           8            in   south   port_clk      input 27 ns
``reg_wdata``          16           in   south   port_clk      input 27 ns
``reg_ack``            1            out  south   port_clk      output 27 ns
``reg_rdata``          16           out  south   port_clk      output 27 ns
``scan_en``            1            in   south   scan clock    input 18 ns
``scan_mode``          1            in   south   scan clock    input 18 ns
``scan_in``            8            in   south   scan clock    input 18 ns
``scan_out``           8            out  south   scan clock    output 18 ns
=====================  ===========  ===  ======  ============  ==================

``adc_data`` carries channel c in bits 12c+11 to 12c, and ``psum_in`` and
``psum_out`` carry line 0 in bits 23:0 and line 1 in bits 47:24. The
parameter CHANNELS (default 6, from 6 to 8) sets the width of ``adc_data``.

``psum_out`` carries a sum only in clocks with ``psum_out_valid`` high and is
unspecified in other clocks. ``scan_en`` and ``scan_mode`` are held at 0 in
functional operation. ``scan_out`` is 0 in the RTL and becomes the chain
outputs after scan insertion.

Register port
=============

Handshake
---------

The sequencer sets ``reg_addr``, ``reg_write`` (1 for a write) and
``reg_wdata`` and raises ``reg_req``. The slice performs the access and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The sequencer then lowers
``reg_req``, and the slice lowers ``reg_ack``. A new request may be raised once
``reg_ack`` is low.

The front end takes a request at a ``port_clk`` edge p0 at which it samples
``reg_req`` high while it is idle, out of reset and sees the core's
acknowledge low. At p0 it captures ``reg_addr``, ``reg_write`` and
``reg_wdata`` into registers without reset, and the core uses only these
copies. Later changes of the address and data pins do not affect the access.
The sequencer must hold ``reg_req`` high until ``reg_ack`` rises. Lowering it
earlier does not cancel the access, but ``reg_ack`` then does not rise for it,
since the front end raises ``reg_ack`` only at an edge where it samples
``reg_req`` high.

=============================================  ==============================
event                                          port_clk edge
=============================================  ==============================
request taken, address and data captured       p0
``reg_ack`` rises, ``reg_rdata`` loaded        p0 + 3
``reg_req`` sampled low                        pk (any edge after p0 + 3)
``reg_ack`` falls                              pk + 3
next request taken, at the earliest            pk + 4
=============================================  ==============================

An access therefore takes eight port clocks when the sequencer answers each
edge at the next one. ``reg_rdata`` changes only at the edge where
``reg_ack`` rises after a read and holds its value otherwise, through writes
and resets. It has no reset and is unspecified until the first read.

In the core the access happens at the access clock A, the third ``core_clk``
edge after p0 (an edge that coincides with p0 does not count). Writes to
global registers take effect at A+1 and writes to channel registers at A+2. A
read returns every register as it stands after edge A+1. The core raises its
acknowledge at A+2, at most 41.7 ns after p0, so the first ``port_clk`` edge
after p0 always sees it.

Timing of the crossing
----------------------

``reg_req`` becomes a request register on ``port_clk``, which crosses into the
core through a two-flop synchronizer. The captured address and data are held
while the request stands, and the core copies them at A. The acknowledge
crosses back through a two-flop synchronizer on ``port_clk``, and the read
data are held in a core register from A+2 until the next read, so they are
stable when the front end loads ``reg_rdata``.

Registers
=========

Addresses are 8 bits and data 16 bits. The global page is 0x00 to 0x0F, and
channel c has the page 0x10 + 16c to 0x1F + 16c for c < CHANNELS. Unused
addresses and unused bits read as 0, and writes to them and to read-only
registers are ignored. Shadowed registers read back the shadow value, which is
the last value written.

Global page
-----------

=======  ===========  ======  =========  ==============================================
address  name         access  reset      content
=======  ===========  ======  =========  ==============================================
0x00     IDENT        RO      0x5242     identity of the slice
0x01     CONFIG       RO      0xrrnn     bits 15:8 REVISION, bits 7:0 CHANNELS
0x02     CONTROL      RW      0x0000     bit 0 COMMIT, bit 1 CHAIN_HEAD
0x03     LINE_DELAY   RW, S   0x0002     bits 12:0 D, in periods (2 to 8191)
0x04     LINE_LENGTH  RW, S   0x0000     bits 13:0 L, outputs per line (0 to 16383)
0x05     STATUS       W1C     0x0000     sticky status bits
0x06     LINE_COUNT   RO      0x0000     lines started since reset, mod 65536
=======  ===========  ======  =========  ==============================================

S marks a shadowed register, whose active copy is taken at a committed line
start.

* REVISION tells the delivered revisions apart, so that software can find
  out which functions the part has before it uses them.

  ========  ========  ===========================================
  REVISION  revision  function beyond the base
  ========  ========  ===========================================
  0x01      base
  0x02      1         apodized products rounded to the nearest
  0x03      2         OVERFLOW0 and OVERFLOW1 in STATUS bits 4, 5
  ========  ========  ===========================================

* COMMIT: writing 1 requests the shadow copy at the next line start, and
  writing 0 withdraws a request that was not yet taken. The copy clears it.
* CHAIN_HEAD: 1 makes the slice the head of its chain. It acts at once.
* LINE_DELAY: a written value below 2 is stored as 2.
* LINE_COUNT increments at clock a+1 of every line start, where a is the
  clock that samples ``adc_start``.

STATUS bits are set by the events below and cleared by writing 1 to them.
Writing 0 leaves a bit unchanged. Clock a is the sampling clock of the sample
named in the event.

===  =========  =================================================  ==============
bit  name       event                                              set at
===  =========  =================================================  ==============
0    RANGE      e > 1,020 for either line of any channel, output   a+7 of period
                n                                                  D+n
1    EARLY      line start before period D + L + 6 of the current  a+2 of the start
                line
2    EMPTY      upstream sum finds the alignment buffer empty      one clock after
                                                                   the add register
3    FULL       own sum finds the alignment buffer full            a+22 of period
                                                                   D+n
4    (free)     reads 0, kept for OVERFLOW0
5    (free)     reads 0, kept for OVERFLOW1
===  =========  =================================================  ==============

Channel page
------------

Every channel register is shadowed, resets to 0 and reads back its shadow
value. Offsets are from 0x10 + 16c.

======  ==========  =======  =================================================
offset  name        bits     content
======  ==========  =======  =================================================
0x0     POS0_LO     15:0     POS0 bits 15:0 (unsigned 13.28 start position)
0x1     POS0_MID    15:0     POS0 bits 31:16
0x2     POS0_HI     8:0      POS0 bits 40:32
0x3     RATE0_LO    15:0     RATE0 bits 15:0 (unsigned 1.28 start rate)
0x4     RATE0_HI    12:0     RATE0 bits 28:16
0x5     ACCEL_LO    15:0     ACCEL bits 15:0 (signed 4.28)
0x6     ACCEL_HI    15:0     ACCEL bits 31:16
0x7     STEER0      15:0     steering offset of line 0, signed 13.3 samples
0x8     STEER1      15:0     steering offset of line 1, signed 13.3 samples
0x9     APOD        7:0      apodization weight, unsigned
0xA     APERTURE    12:0     first output index with a nonzero weight
======  ==========  =======  =================================================

A RATE0 above 1.0 is taken as 1.0 when a line loads it.

Resets
======

``core_rst_n`` resets the ``core_clk`` domain and ``port_rst_n`` the front end
on ``port_clk``. Each is asserted asynchronously and released by a two-flop
synchronizer in its own domain, which ``scan_mode`` bypasses. The core's reset,
as released in the core, also reaches the front end through a two-flop
synchronizer on ``port_clk``, so a core reset changes ``reg_ack`` only at
``port_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - Every register of the address map takes its reset value at once, no
       line is active, the write counts restart at 0, the alignment buffer is
       empty and ``psum_out_valid`` is low. The active copies of the shadowed
       registers take the same reset values (D 2, L 0, every channel field 0).
       ADC samples and upstream sums sampled at the first and second
       ``core_clk`` edges after ``core_rst_n`` rises are ignored, and taken
       from the third. The SRAM contents are kept, and an SRAM access in
       progress is completed or cancelled at a clock edge. The front end works
       on until the second ``port_clk`` edge after ``core_rst_n`` falls and is
       idle, with ``reg_ack`` low and no request to the core, from the third.
       It can take a request again at the third ``port_clk`` edge after the
       core's reset synchronizer releases it (at the second ``core_clk`` edge
       after ``core_rst_n`` rises).
   * - ``port_rst_n`` alone
     - ``reg_ack`` falls at once, and the front end takes no request. The core
       registers are unchanged. A request taken at p0 before ``port_rst_n``
       falls stays with the core and is performed once, because a port reset
       does not clear the request to the core. The front end can take a request again, or give the
       acknowledge of this one, at the third ``port_clk`` edge after
       ``port_rst_n`` rises.
   * - both
     - Both of the above. The order of assertion and of release is free, and
       the front end takes a request only when both domains are released.

The sequencer samples ``reg_ack`` at ``port_clk`` edges, as the front end
does. A request counts as acknowledged once the front end samples ``reg_ack``
high at a ``port_clk`` edge with ``reg_req`` high (p0 + 4 at the earliest). A
request that has been acknowledged is never performed or acknowledged again:
after either reset the front end waits until it samples ``reg_req`` low, and
the next request is taken after that. The record of the acknowledge has no
reset, so after power-up the front end takes its first request only after it
has sampled ``reg_req`` low at one ``port_clk`` edge. Other requests that are
still held high when the front end is released are handled once, as follows.
With both resets, the row of the core reset applies.

=====================================================  ==========================================
request held high at the release                       outcome
=====================================================  ==========================================
taken before a port reset, not acknowledged            ``reg_ack`` rises at the release, with the
                                                       read data of the access, which is not
                                                       performed again
taken before a core reset, not acknowledged            taken again at the release and performed
                                                       on the reset registers, with the address
                                                       and data pins as they are then
not taken before the reset, or raised in it            taken at the release and performed once
=====================================================  ==========================================

A request taken before a port reset whose ``reg_req`` is sampled low during
the reset is withdrawn after the core has performed it, and ``reg_ack`` does
not rise for it. An access that the core completed before a core reset can
still raise ``reg_ack`` at the first or second ``port_clk`` edge after
``core_rst_n`` falls, exactly as it would without the reset. Its read data are
right, because the core's read register has no reset. From the third edge on,
``reg_ack`` stays low until a new access is acknowledged. No port takes a
transfer while the logic behind it is in reset.

Each reset must be held low for at least 200 ns (four ``port_clk`` cycles),
with both clocks running. Core reset must be seen by the front end's
synchronizer at one ``port_clk`` edge with margin, and from an unknown state
the two synchronizer flops and the front end then need three edges to clear,
which four cycles cover. Port reset acts asynchronously on ``reg_ack``, and
the same length lets the core complete an access taken before it (about five
``core_clk`` edges) and release its acknowledge when the request is
withdrawn.

Concurrent events
=================

Wherever two requests meet on one register or resource, the outcome is fixed
as follows. Clock a is the sampling clock of ``adc_start`` and A the access
clock of a register access.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write with A <= a-1, line start at a
     - the write is in the shadow copy if COMMIT is set
   * - write with A >= a, line start at a
     - the write lands after the copy and waits for the next committed start
   * - COMMIT written with A = a
     - the copy at a+1 uses COMMIT as it was, and the written value remains afterward
   * - ``adc_start`` between two words of one register
     - without COMMIT the old active set is kept. With COMMIT set, the copy takes the shadow as it is, so COMMIT must be written last
   * - ``adc_start`` during a line
     - before period D + L + 6, EARLY is set, the old line ends at once and the new line starts. Later, a normal start. RANGE of an output period that began before the start is still set
   * - ``adc_start`` with ``adc_valid`` low
     - ignored
   * - read of a status bit, set at clock s
     - the read shows the bit when s <= A+1, and not when s >= A+2
   * - write 1 to clear a status bit, set at A+1
     - the bit stays set
   * - two events set one status bit in one clock
     - the bit is set
   * - read of LINE_COUNT, start at clock a
     - counted when a+1 <= A+1
   * - push and removal in one clock, buffer full
     - the push is kept
   * - push and removal in one clock, buffer empty
     - the upstream sum passes unchanged, EMPTY is set and the pushed sum stays in the buffer
   * - upstream sum in the clock of the buffer clear
     - added to the oldest entry, then all entries are discarded
   * - own sum pushed at clock a+1 of a line start sampled at clock a, or later, while the old line is still in flight
     - discarded (see the early start in the specification)
   * - CHAIN_HEAD written during a line
     - acts from clock A+2. Own sums pushed at A+2 or later, and upstream sums that reach the add register at A+2 or later (sampled at the west pins at A or later), are handled by the new role
   * - ``reg_req`` raised while a reset is asserted
     - held, and performed once after release
   * - ``reg_addr`` or ``reg_wdata`` changed while ``reg_req`` is high
     - no effect, the captured copies are used. A request that a core reset
       makes the front end take again captures the pins anew at its new p0
   * - ``adc_valid`` or ``psum_in_valid`` during core reset
     - ignored
