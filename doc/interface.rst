Foyle-DET interface
===================

Foyle-DET takes despread symbols from the correlator on its west edge and sends
detection reports and status words to the demodulator on its east edge. This page
gives everything that is visible at the ports: the beat formats, the configuration
registers, the report and status formats, the output timing and the behaviour of
each reset. The algorithm that turns symbols into detections is defined in
:doc:`specification`.

Ports
-----

Every input is sampled, and every output is launched, on the rising edge of the
clock named in the table. All outputs come straight from flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 110 MHz (``base``) or 115 MHz (``eco``)
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``tref_clk``
     - 1
     - in
     - 
     - Payload time reference, 16.384 MHz, asynchronous to ``clk``
   * - ``tref_rst_n``
     - 1
     - in
     - async
     - Time-reference reset, active low
   * - ``in_valid``
     - 1
     - in
     - clk
     - A beat is on ``in_data``
   * - ``in_config``
     - 1
     - in
     - clk
     - The beat is a configuration beat
   * - ``in_first``
     - 1
     - in
     - clk
     - The symbol beat is beat 0 of a grid
   * - ``in_data``
     - 80
     - in
     - clk
     - Four symbols, or a configuration word
   * - ``out_valid``
     - 1
     - out
     - clk
     - A report or status word is on ``out_data``
   * - ``out_status``
     - 1
     - out
     - clk
     - The word is a status word
   * - ``out_data``
     - 64
     - out
     - clk
     - Report or status word
   * - ``scan_en``
     - 1
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - 
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - 9
     - in
     - 
     - Scan chain inputs (chain 8 is on ``tref_clk``)
   * - ``scan_out``
     - 9
     - out
     - 
     - Scan chain outputs

``out_status`` and ``out_data`` are zero in every cycle in which ``out_valid`` is 0.
There is no backpressure in either direction.

Input beats
-----------

A beat is a cycle with ``in_valid`` at 1. ``in_config`` selects its kind.

.. list-table::
   :header-rows: 1

   * - ``in_valid``
     - ``in_config``
     - ``in_first``
     - Beat
   * - 0
     - x
     - x
     - None; the grid position does not advance
   * - 1
     - 0
     - 0
     - Symbol beat
   * - 1
     - 0
     - 1
     - Symbol beat that is beat 0 of a grid
   * - 1
     - 1
     - x
     - Configuration beat; ``in_first`` is ignored

A symbol beat carries symbol k (k = 0 to 3) in ``in_data[20k+19:20k]``, with the
in-phase part I in the low ten bits and the quadrature part Q in the high ten bits,
both in two's complement.

A grid is exactly 1,024 symbol beats. Beat c of a grid (c = 0 to 1,023) carries
frequency bin c[9:6] and the delays 4 c[5:0] + k. Configuration beats and cycles
without ``in_valid`` may fall anywhere, also inside a grid, and are not counted.

Windows and grid errors
~~~~~~~~~~~~~~~~~~~~~~~

A window is WINDOW consecutive grids, each of which starts with ``in_first``. The
ingress follows these rules, on symbol beats only:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Waiting, beat with ``in_first``
     - A new window starts; this is beat 0 of its first grid
   * - Waiting, beat without ``in_first``
     - Ignored
   * - Inside a grid (c = 1 to 1,023), beat without ``in_first``
     - Accepted as beat c
   * - Inside a grid, beat with ``in_first``
     - The window is aborted, and this beat starts a new window as beat 0 of its first grid
   * - Next grid of the window due, beat with ``in_first``
     - Beat 0 of the next grid
   * - Next grid of the window due, beat without ``in_first``
     - The window is aborted, the beat is ignored, and the ingress waits
   * - Beat 1,023 of the last grid, without ``in_first``
     - The window is complete; the ingress waits

The clock edge at which the last beat of a complete window is sampled is called T0
of that window. An aborted window produces no reports and no status word. The
status word of the next complete window counts it.

The ingress waits after a core reset. Windows are numbered from 0 after a core
reset, modulo 4,096, in the order in which they start, aborted ones included.

Configuration registers
-----------------------

A configuration beat writes one register. ``in_data[7:0]`` is the address,
``in_data[15:8]`` is ignored and ``in_data[79:16]`` is the 64-bit value V.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 16 24

   * - Address
     - Register
     - Field
     - Accepted
     - Reset value
     - Meaning
   * - 0x01
     - THRESHOLD
     - V[7:0]
     - 1 to 255
     - 0x30
     - Detection threshold over the noise floor, unsigned with four fraction bits
   * - 0x02
     - WINDOW
     - V[7:0]
     - 8 to 16
     - 16
     - Grids (symbols) per window
   * - 0x03
     - TEMPLATE
     - V[55:0]
     - any
     - 0x368636CC636863
     - Fourteen 4-bit footprint weights, see :doc:`specification`
   * - 0x04
     - CAP
     - V[7:0]
     - 0 to LIST_DEPTH
     - LIST_DEPTH
     - Most detections reported for one window

Bits of V above the field are ignored. A beat with a value outside the accepted
range, or with any other address, is rejected: the register keeps its value, and
the status word of the next window to complete has CONFIG_ERROR set.

The four registers are copied into the window's own settings at the window's first
beat, so a configuration beat applies to every window that starts after it, and
never to a window that has already started. A configuration beat sampled in the
cycle before a window's first beat applies to that window. A window's settings
stay with it through scan, cancellation and reporting, while the next window is
already accumulating.

Reports and status
------------------

Each complete window produces R reports (0 to CAP) followed by exactly one status
word, on consecutive cycles. The output flip-flops load the first word at clock
edge T0 + 2,048: reports leave exactly 2,048 cycles after the edge that sampled the
window's last beat. Word i (counting from 0, the status word being word R) is on
``out_*`` from edge T0 + 2,048 + i to edge T0 + 2,049 + i.

Reports come in the order in which the cancellation picked them, strongest first.

.. list-table:: Report word (``out_status`` = 0)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - DELAY
     - Delay of the detection, in half-chip steps
   * - 11:8
     - BIN
     - Frequency bin
   * - 27:12
     - ENERGY
     - Energy of the cell when it was picked
   * - 39:28
     - WINDOW
     - Window number
   * - 63:40
     - TIMESTAMP
     - Time-reference count at T0

.. list-table:: Status word (``out_status`` = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - WINDOW
     - Window number
   * - 17:12
     - REPORTS
     - Number of reports R before this word
   * - 23:18
     - CANCEL_CYCLES
     - Longest cancellation iteration of the window, in clk cycles (0 if none ran)
   * - 24
     - TS_INVALID
     - The timestamp at T0 was not valid
   * - 25
     - CONFIG_ERROR
     - A configuration beat was rejected since the previous complete window
   * - 26
     - OVERFLOW
     - The candidate list was full and a candidate was dropped
   * - 27
     - CAP_REACHED
     - Cancellation stopped at CAP with candidates left in the list
   * - 35:28
     - ABORTS
     - Windows aborted since the previous complete window, saturating at 255
   * - 51:36
     - FLOOR
     - Noise floor of the window
   * - 63:52
     - CANDIDATES
     - Cells that passed the scan, saturating at 4,095

CONFIG_ERROR and ABORTS count events after T0 of the previous complete window (or
after the core reset) and before T0 of this window. CANCEL_CYCLES depends on the
implementation and is at most 24. TIMESTAMP and TS_INVALID follow the rules of the
time reference below. Every other field is exactly predicted by the reference model.

Time reference
--------------

The time reference counts ``tref_clk`` rising edges in a 24-bit counter that
starts at 0 when the time reference leaves reset and wraps at 2^24. The count
crosses into the clk domain in Gray code. TIMESTAMP is the count as seen in the clk
domain at T0. If N is the number of ``tref_clk`` rising edges between the release
of ``tref_rst_n`` and T0, then N - 4 <= TIMESTAMP <= N (modulo 2^24) whenever
TS_INVALID is 0, with N counted from the last release before T0. TIMESTAMP is free
when TS_INVALID is 1.

The clk domain takes a new sample of the count only when two successive samples
agree and the value is the accepted one or its Gray successor. Any other sample, a
time-reference reset, whatever count it lands on, and a core reset make the timestamp
invalid. It becomes valid again after eight
successive increments have been accepted. TS_INVALID is the state at T0, with
these bounds:

* it is 1 at a T0 from 4 ``tref_clk`` periods after ``tref_rst_n`` is asserted
  to 8 ``tref_clk`` periods after it is released, and at a T0 up to 8
  ``tref_clk`` periods after ``rst_n`` is released,
* it is 0 at a T0 that comes more than 16 ``tref_clk`` periods after the release
  of the last reset of either kind and after ``clk`` last started, provided
  ``tref_clk`` has run since,
* between these bounds it can take either value.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 clk cycles
     - Clears the whole clk domain: windows in flight, the report in progress,
       the configuration registers (to their reset values), the window number and
       the timestamp state. The time reference keeps counting.
   * - ``tref_rst_n``
     - 4 ``tref_clk`` cycles
     - Restarts the count at 0. Ingress, accumulation, scan, cancellation and
       reporting go on; only TIMESTAMP and TS_INVALID are affected.

Both resets are synchronized to their own clock at both edges, and the clk domain
uses the synchronized reset synchronously, so that no output changes except at a
clock edge. ``clk`` must run during ``rst_n``, and ``tref_clk`` during
``tref_rst_n``.

* Assertion: out_* drop to 0 at the third clk edge at which ``rst_n`` is sampled
  low, and beats sampled from that edge on are ignored. Reports already sent stand,
  and the rest of the window's words are dropped. A reset never alters a word.
* Release: if edge r is the first at which ``rst_n`` is sampled high, beats
  sampled at edges r and r + 1 are ignored, and the beat sampled at edge r + 2 is
  the first one accepted. The configuration registers take reset values, and the
  ingress waits for ``in_first``.

Order of requests on shared resources
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Configuration beat and symbol beat
     - Cannot meet: they share the bus, one a cycle
   * - Configuration beat just before a window's first beat
     - Applies to that window
   * - Two configuration beats to one register before a window starts
     - The later one wins
   * - Dump writes of window n+1 and the scan and cancellation of window n on the
       same map bank
     - Cannot meet: dumps happen only during a window's last grid, at least 7,168
       cycles after T0 of the previous window, and scan and cancellation end
       before T0 + 1,900
   * - Cancellation writes of one iteration and the reads of the next
     - The next iteration reads the values written by the previous one
   * - Scan inserts and cancellation inserts in the candidate list
     - Cannot meet: cancellation starts after the scan has ended
   * - ``rst_n`` and ``tref_rst_n`` together
     - Each acts as alone; TS_INVALID is set until eight increments are accepted
