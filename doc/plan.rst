Batur-VFE plan
==============

Batur-VFE estimates one blood-flow vector for each kernel position of a
speckle image. For every tile it correlates an 8 x 16 (lateral x axial) kernel
of frame ``p`` against a 27 x 23 search window of frame ``p + 1``, for the
eight frame pairs of the tile, on a grid of 20 lateral by 8 axial lags. The
sums over the eight pairs form one correlation map, which is normalized,
searched for its peak and fitted to a subpixel displacement. The block is one
flat level, ``vfe``, in sky130hd at 80 MHz, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The ports and registers are in
the interface document.

Work per vector
---------------

One frame pair needs 160 lags x 128 kernel samples = 20,480 multiply-
accumulates, so a vector needs 163,840. Each of the 20 lanes computes one
lateral lag ``j`` and does one multiply-accumulate every cycle, so a vector
takes 8,192 cycles. The loops, outermost first, are pair ``p`` (0 to 7), axial
lag ``a`` (0 to 7), kernel row ``y`` (0 to 15) and kernel column ``x`` (0 to 7).
In the cycle for ``(p, a, y, x)``, lane ``j`` multiplies kernel sample
``k(x, y)`` (frame ``p``, line ``10 + x``, row ``4 + y``) by window sample
``w(x + j, y + a)`` (frame ``p + 1``, line ``x + j``, row ``y + a``).

Window row ``r = y + a`` of frame ``p + 1`` is loaded into the lanes once per
eight-cycle row period, and a shift chain moves it one lane down each cycle,
so lane ``j`` sees line ``j + x`` in cycle ``x``. 27 fetched samples serve all
20 lateral lags. The kernel row is fetched in the same period and its sample
``x`` is broadcast to every lane in cycle ``x``. At 20 lanes the 6:1 byte
crossbar needs no rotate, since the window starts on a word boundary.

LANES is a constant of the RTL package. Only 20 is implemented, the count that the
first synthesis confirmed (section Size), and elaboration stops on any other
value.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Tile loader
     - ``vfe_tile_loader``
     - two-entry skid buffer behind registered pins, tag check, byte-masked writes into the loading buffer, kernel energy
   * - Window banks
     - ``vfe_window_banks``
     - six SRAM wrappers, the slot schedule of their ports, read capture registers
   * - Window reuse network
     - ``vfe_reuse_network``
     - 6:1 byte crossbar, row and kernel registers, lane shadow register, shift chain
   * - Correlator array
     - ``vfe_correlator``, ``vfe_lane``
     - 20 lanes, accumulators, drain chain
   * - Ensemble accumulator
     - ``vfe_ensemble``
     - read-modify-write of the partial maps in banks P0 and P1
   * - Normalizer
     - ``vfe_normalizer``
     - shared multiplier, reciprocal square root, rho write-back, peak tracker
   * - Peak fit
     - ``vfe_peak_fit``
     - sequential divider, parabola on each axis, vector word
   * - Sequencer
     - ``vfe_sequencer``
     - pair, lag and row loops, bank slots, buffer ownership
   * - Registers
     - ``vfe_ahb_slave``, ``vfe_reg_bridge``, ``vfe_regs``
     - AHB-Lite slave on hclk, four-phase handshake, register file on clk_core
   * - Vector output
     - ``vfe_vector_out``
     - output register with load enable from ``vec_ready``
   * - Wrappers
     - ``vfe_sram``, ``vfe_clock_gate``, ``vfe_sync``, ``vfe_reset_sync``
     - macro, integrated clock gate, two-flop synchronizer, reset synchronizer

Storage mapping
---------------

The window banks W0 to W5 each hold two buffers of nine frames. A window word
holds four laterally adjacent samples of one row: slot ``q`` (0 to 6, lines
``4q`` to ``4q + 3``, line ``4q + b`` in byte ``b``) of row ``r`` (0 to 23)
lives in bank ``(q + r) mod 6`` at address
``buffer x 252 + frame x 28 + q x 4 + floor(r / 6)``. Line 27 (byte 3 of slot
6) is never written nor used. One input word (four rows of one line) writes
four different banks in one cycle, each with a one-byte write mask. One window
row is six words from six banks in one cycle plus one word (slot 6, bank
``r mod 6``) in the next. The kernel row ``4 + y`` is three words (slots 2 to
4), from three different banks.

Eight-cycle row period
~~~~~~~~~~~~~~~~~~~~~~

Every bank port is scheduled in eight-cycle periods, one per kernel row.

.. list-table::
   :header-rows: 1

   * - Slot
     - Bank port use
   * - 0
     - window row, slots 0 to 5, one word from every bank
   * - 1
     - window row, slot 6, from bank ``r mod 6``
   * - 2
     - kernel row, slots 2 to 4, from three banks
   * - 3 to 7
     - loader writes (four banks at once)

The loader writes only in slots 3 to 7 and only into the buffer not being read,
so no bank ever sees a read and a write in one cycle. This gives the loader
five write slots in every eight cycles, of which it uses four, so a tile of
1,458 words takes about 2,916 cycles of the 8,192 in a vector period.

Row pipeline
~~~~~~~~~~~~

A row reaches the lanes four cycles after its bank address: address register,
macro, capture register, crossbar register, lane shadow register. SRAM read
data appears after the falling edge, so each capture register sits next to its
macro's data pins and has half a cycle. The shadow register is copied into the
shift chain at the start of the row period that uses it. Rows for the next
lag, pair or vector are fetched in the last period of the previous one, so the
lanes never stop while a tile is ready.

The lane
~~~~~~~~

A lane has one registered 8 x 8 signed multiplier and one registered squarer,
then a 23-bit signed product accumulator and a 22-bit unsigned energy
accumulator that each close in one cycle. The first product of a lag loads the
accumulator instead of adding. After the last of the 128 products of a lag the
two sums move into drain registers, and the drain chain shifts them towards
the ensemble accumulator while the lanes start the next lag. The chain shifts
only when the ensemble takes a word, and it is empty within 40 cycles, well
before the 128 cycles of the next lag end.

Ensemble and normalizer
~~~~~~~~~~~~~~~~~~~~~~~

P0 holds products and P1 energies. Each has two halves of 160 words that
alternate by vector (vector parity), at address ``half x 160 + a x 20 + j``.
The first pair of a vector writes its sums without reading, so nothing of the
half's previous vector survives. Each later pair reads, adds and writes. The
ensemble has priority on P0 and P1, and the normalizer uses the port in the
other cycles, always on the other half.

Three vectors are alive at once: one loading, one correlating and one
normalizing. At the start of correlation the tile's kernel energy is copied
into a register that belongs to the map half, and the normalizer uses it.

Arithmetic
----------

All values are integers. Samples are signed 8-bit.

Sums
~~~~

For lag ``(j, a)``, with ``j`` from 0 to 19 and ``a`` from 0 to 7:

* ``P(j, a) = sum over p, y, x of k_p(x, y) * w_(p+1)(x + j, y + a)``, signed,
  at most 26 bits.
* ``Ew(j, a) = sum over p, y, x of w_(p+1)(x + j, y + a)^2``, unsigned, at most
  25 bits.
* ``Ek = sum over p, y, x of k_p(x, y)^2``, unsigned, at most 25 bits.

Normalization
~~~~~~~~~~~~~

For each lag, with ``P``, ``Ew`` and ``Ek`` as above:

1. ``D = Ek * Ew``, 49 bits. If ``D`` is zero, ``rho = 0`` and the steps below
   are skipped.
2. ``msb`` is the position of the highest one in ``D`` (0 to 48), and
   ``m = (49 - msb) >> 1`` (0 to 24).
3. ``Dn = (D << 2m) >> 26``, so that ``2^22 <= Dn < 2^24``.
4. ``R`` is the largest integer below ``2^17`` with ``R * R * Dn <= 2^54``,
   found bit by bit from bit 16 down to bit 0. With ``X = R * R * Dn`` and
   ``Y = R * Dn``, each step forms ``X + (Y << (b + 1)) + (Dn << 2b)`` and keeps
   the bit when that is at most ``2^54``, adding ``Dn << b`` to ``Y``. It needs
   no multiplier. ``2^15 <= R <= 2^16``.
5. ``rho = (P * R) >>> (26 - m)``, an arithmetic shift (rounding towards minus
   infinity), then limited to -16,384 to +16,384.

``rho`` is the correlation coefficient with 14 fraction bits (16,384 is 1.0).
It replaces ``P`` in P0 as a 32-bit sign-extended word.

Peak and subpixel fit
~~~~~~~~~~~~~~~~~~~~~

The peak is the lag with the largest ``rho``, scanning ``a`` from 0 to 7 and
``j`` from 0 to 19 within each ``a``. A later lag replaces the peak only if its
``rho`` is strictly larger, so ties go to the first. With ``c`` the peak's
``rho``:

* Lateral: if ``1 <= j <= 18``, ``l = rho(j - 1, a)``, ``r = rho(j + 1, a)``,
  else the offset is 0.
* Axial: if ``1 <= a <= 6``, ``l = rho(j, a - 1)``, ``r = rho(j, a + 1)``, else
  the offset is 0.
* ``num = r - l`` and ``den = 2 * (2c - l - r)``. If ``den`` is 0 the offset is
  0. Otherwise the offset is ``floor(|num| * 64 / den)`` with the sign of
  ``num``. Since ``c`` is the largest value of the map, ``|num| <= den / 2``
  and the offset lies in -32 to +32.

The sequential divider forms ``|num| * 64 / den`` with a seven-bit quotient.

Vector word
~~~~~~~~~~~

* ``lateral = (j - 10) * 64 + lateral offset``
* ``axial = (a - 4) * 64 + axial offset``
* ``quality = min(15, c >> 10)`` for ``c > 0``, else 0
* A tile that ended with a tag error gives ``vec_data = 0``.

A tile whose kernel energy is zero has ``rho = 0`` everywhere, so its peak is
lag ``(0, 0)``, on the grid edge, and its vector is lateral -640, axial -256
and quality 0.

Final revision
--------------

The final revision adds a quality gate, which this revision does not build.
Everything in this section applies to the final revision only. A frame pair
whose own kernel energy ``Ek_p`` is below ``ENERGY_FLOOR`` is left out of
``P`` and ``Ew``. After normalization a second pass over the map finds the
highest ``rho`` at least two lags from the peak, and the peak fit's divider
forms the peak ratio. A vector is flagged when that ratio is below
``RATIO_THRESHOLD`` or the mean kernel energy of its used pairs is below the
floor, and a 4-bit quality code in the reserved bits of the vector word says
which.
``REJECT_COUNT`` counts flagged vectors. The registers and the code are given
in Batur-VFE interface, sections Vector format and Registers.

With both registers at their reset value of 0, every pair is used and no
vector is flagged. Bits 27:0 of every vector word are then those of the base
revision, and bits 31:28 are ``1000``.

Pair use
~~~~~~~~

Which pairs a vector uses is decided per tile, and three vectors are alive at
once, so that decision travels with the map half like the kernel energy of the
base. The loader keeps the kernel energy of each pair (``Ek_p``, at most 2^21,
22 bits) for each window buffer. When the sequencer takes a window buffer to
start correlating a tile, it samples ``ENERGY_FLOOR`` (``F`` below) and
``RATIO_THRESHOLD``, and the map half's registers receive:

* the use flag of each pair (``Ek_p >= F``),
* the used-pair count ``n``, from 0 to 8,
* ``Ek_used``, the sum of ``Ek_p`` over the used pairs only (at most 2^24),
* the sampled ``RATIO_THRESHOLD``.

A register write that the register file acts on at the sampling edge itself is
not seen by that tile. The eight comparisons with the floor and the sum of up
to eight energies sit in front of the ensemble's use of the flags, a known
timing risk, so they may be registered over a few cycles. The first drain word
of a tile reaches the ensemble more than 130 cycles after the start, which
leaves room for that. The flags, ``n`` and ``Ek_used`` must be formed from the
sampled values, never from the registers of a later cycle.

Every pair of the tile, the last included, takes its flag from these
registers. The loader's own per-pair energies already belong to the next tile
by the time the late pairs are correlated, so a pair must never read them.

The correlator runs all eight pairs whatever the flags, so a vector still takes
8,192 cycles. The ensemble drops the drain words of an unused pair without
touching the bank. The first pair that a vector uses writes its sums without
reading, each later used pair reads, adds and writes, and a vector that uses no
pair never reads or writes its half. For example, with pairs 0 and 1 under the
floor, pair 2 writes, pairs 3 to 7 accumulate, and the rho and energy values
that the vector two before left in the half never enter the sums.

``P`` and ``Ew`` are then sums over the ``n`` used pairs, and the normalizer
takes ``Ek_used`` in place of ``Ek``, so that the three sums cover the same
pairs. Its five steps are unchanged. Each of the three sums grows with the
number of pairs, and ``rho`` divides ``P`` by the root of the product of the
other two, so the pair count cancels and ``rho`` needs no scaling by it. The
floor test of the vector does scale by it. It flags the vector when
``Ek_used < F x n`` or ``n = 0``, that is, when the mean kernel energy of the
used pairs is below the floor. Since every used pair passed the floor on its
own, ``Ek_used >= F x n`` whenever ``n >= 1``, so a vector fails this test
only when it uses no pair, and a test of ``n = 0`` alone gives the same
result.

A tile with no used pair has no map. Its vector skips the normalizer, the
second pass and the peak fit, as a tile with a tag error does, so its half is
neither read nor written. Bits 27:0 of its vector word are 0, and the quality
code is ``1110``, or ``1111`` when the sampled ``RATIO_THRESHOLD`` is above 0,
because its ratio counts as 0.

Second pass
~~~~~~~~~~~

Once the normalizer has written the last ``rho`` of a map, it reads the 160
``rho`` words of the half again, in the peak's scan order (``a`` from 0 to 7,
``j`` from 0 to 19 within each ``a``). A lag takes part when its Chebyshev
distance from the peak ``(jp, ap)`` is at least two lags, that is, when
``max(|j - jp|, |a - ap|) >= 2``. This leaves out the peak and its eight
neighbours, the diagonal ones included, which hold the main lobe of a speckle
peak. At a grid edge fewer lags are left out, six on an edge and four in a
corner. For a peak at ``(0, 7)`` they are ``(0, 6)``, ``(1, 6)``, ``(0, 7)``
and ``(1, 7)``. At most nine of the 160 lags are left out, so at least 151
take part and there is always a second value.

``rho`` values are compared as signed numbers, so the second value ``s`` can
be 0 or negative. A lag replaces the value kept so far only if its ``rho`` is
strictly larger, so ties go to the first lag in scan order, as in the first
pass. Only the value ``s`` is used, so the tie rule changes no result.

For example, take a peak ``c = 12,000`` at ``(10, 3)``:

.. list-table::
   :header-rows: 1

   * - Lag
     - ``rho``
     - Distance
     - Second pass
   * - ``(11, 4)``
     - 9,000
     - 1
     - left out, although larger than ``s``
   * - ``(12, 3)``
     - 8,000
     - 2
     - ``s``, if no lag that takes part is larger
   * - ``(8, 5)``
     - 8,000
     - 2
     - takes part, but comes later in scan order than ``(12, 3)``

Peak ratio
~~~~~~~~~~

With ``c`` the peak's ``rho`` and ``s`` the second value, the peak ratio is a
12-bit unsigned number with eight fraction bits (256 is 1.0):

* ``ratio = 0`` if ``c <= 0``,
* ``ratio = 4095`` if ``c > 0`` and ``s <= 0``,
* ``ratio = min(4095, floor(256 x c / s))`` otherwise.

The quotient is rounded down. Since ``c`` is the largest ``rho`` of the map,
``c >= s``, so the ratio of a map with ``c > 0`` is at least 256, and exactly
256 when the second value equals the peak.

.. list-table::
   :header-rows: 1

   * - ``c``
     - ``s``
     - Ratio
   * - 12,000
     - 8,000
     - 384 (1.5)
   * - 16,384
     - 16,384
     - 256, a flat map (every sample -128, ``rho = 1.0`` at every lag)
   * - 16,383
     - 1,024
     - ``floor(4,194,048 / 1,024) = 4,095``
   * - 16,384
     - 1,024
     - 4,096, limited to 4,095
   * - 9,000
     - 0 or -500
     - 4,095
   * - 0 or -200
     - any
     - 0 (a tile of zero kernel energy has ``c = 0``)

The peak fit forms the ratio on its restoring divider after the two offsets.
The dividend ``256 x c`` is at most 2^22 and the divisor ``s`` at most 2^14.
The divider finds 13 quotient bits, from bit 12 down to bit 0, one per cycle.
A 1 in bit 12 means ``256 x c >= 4096 x s``, and the ratio is then 4095.
Otherwise it is bits 11:0. The remainder needs 23 bits and the divisor 27
(``s`` shifted left by 12 for the first step), against 22 and 24 for the
offsets. When ``c <= 0`` or ``s <= 0`` the division is skipped.

Flags
~~~~~

A vector is flagged when either of these holds, with the register values
sampled for its tile:

* ratio flag, ``ratio < RATIO_THRESHOLD``, so a threshold of 0 flags nothing
  and a threshold of 4095 flags every vector whose ratio is below 4095,
* energy flag, ``Ek_used < F x n`` or ``n = 0``.

A comparison "below" is strictly less throughout. A ratio equal to the
threshold, or a pair energy equal to the floor, passes. The flags change no
other field. A flagged vector still carries its displacement and its quality,
and every tile still gives exactly one vector. A tile that ended with a tag
error gives ``vec_data = 0`` as in the base, with no flag, and is not counted
in ``REJECT_COUNT``.

Cycles
~~~~~~

In the base revision's workload run, with every vector normalized while the
next tile is correlated, the normalizer takes 4,768 cycles (3,850 when the map
banks are its own) and the peak fit 35, so a vector reaches the result register
4,806 cycles after its map closes. A map closes 52 cycles after the next
tile's correlation starts, so the half is needed again by the tile after next
8,140 cycles after its map closes.

The gate adds:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Derivation
   * - Second pass
     - at most 250
     - 160 reads, one in every cycle that the ensemble leaves the port free, plus three cycles of read latency. The ensemble uses at most 40 of every 128 cycles, one read and one write for each of the 20 drain words of a lag, so two of its bursts can fall into the pass.
   * - Ratio
     - 15
     - one setup cycle, 13 divider steps and the result
   * - Pair use
     - none
     - formed in the 130 cycles before the first drain word

A vector then reaches the result register at most about 5,070 cycles after its
map closes. In the final revision's workload run the normalizer and its second
pass take 5,010 cycles (4,012 when the map banks are their own) and the peak
fit with the ratio 50, so a vector reaches the result register 5,063 cycles
after its map closes. This leaves 3,077 cycles (38% of the 8,192-cycle vector
period) before its half is needed again. A second pass that waited for each
read to land before issuing the next, at four cycles per read, would take
about 930 cycles with the drain traffic and still finish about 2,400 cycles
early.

Unit interfaces of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These signals are added to or change in the unit interfaces below.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Meaning
   * - sequencer to loader, loader to sequencer
     - ``pair_select_buffer``, ``pair_select[2:0]``; ``pair_energy[21:0]``
     - in the eight cycles after a start, the sequencer reads ``Ek_p`` of one pair a cycle from the records of the buffer it took, which the loader keeps until that buffer's release (not registered at the loader: a read through its record select)
   * - register file to sequencer
     - ``ratio_threshold[11:0]``, ``energy_floor[21:0]``
     - register values, sampled at the start of correlation
   * - correlator to ensemble
     - ``drain_use``, ``drain_first``
     - the word's pair is used; ``drain_first`` now marks the first used pair instead of pair 0
   * - sequencer to ensemble, ensemble to normalizer
     - ``map_kernel_energy``, ``map_pair_count[3:0]``, ``map_ratio_threshold[11:0]`` and the same on ``norm_``
     - the kernel energy is now ``Ek_used``; a count of 0 takes the path of ``map_error``, with its own vector word
   * - normalizer to peak fit
     - ``second_rho[15:0]``, ``fit_pair_count[3:0]``, ``fit_ratio_threshold[11:0]``
     - the second pass's value and the half's gate values

``REJECT_COUNT`` needs no signal of its own, since the register file already
sees ``vec_data`` at each transfer.

Unit interfaces
---------------

The units on clk_core talk over these signals. All are registered at their
source unless noted.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Meaning
   * - correlator to ensemble
     - ``drain_valid``, ``drain_ready``, ``drain_address[7:0]``, ``drain_half``, ``drain_first``, ``drain_product[22:0]``, ``drain_energy[21:0]``
     - one lane sum per transfer; ``drain_first`` marks pair 0, which writes without reading
   * - sequencer to ensemble
     - ``map_close``, ``map_half``, ``map_kernel_energy[24:0]``, ``map_error``
     - one-cycle pulse after the last drain word of a vector has been issued
   * - ensemble to normalizer
     - ``norm_start``, ``norm_half``, ``norm_kernel_energy[24:0]``, ``norm_error``
     - the half is complete once the ensemble has written its last word
   * - normalizer to sequencer
     - ``half_busy[1:0]``
     - set from ``map_close`` until the peak fit hands the vector to the output register; a vector may start only on a free half
   * - peak fit to vector output
     - ``result_valid``, ``result_ready``, ``result_data[31:0]``
     - one vector word
   * - register file to units
     - ``enable``
     - ``CONTROL.ENABLE``
   * - units to register file
     - ``loader_out_of_step``, ``tag_error``, ``correlator_busy``, ``normalizer_busy``
     - status bits and the tag-error count pulse

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup, hold uncertainty
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - 50 ns
     - 375 ps, 50 ps
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk_core``
     - 50 ns
     - 600 ps, 50 ps

The modes are ``func`` and ``shift``. In shift mode both clocks come from one
tester timing and are timed as synchronous, with ``scan_en`` and ``test_mode``
held at 1; in func mode both are held at 0. Only the AHB slave and the hclk
half of the bridge run on hclk.

Each reset is asserted asynchronously and released through a reset
synchronizer. The one exception is the AHB slave's state machine and response
registers, which are cleared by the ``hresetn`` pin itself. AHB releases
``HRESETn`` synchronously to ``HCLK``, so these flip-flops can leave reset at
the pin's release, and an address phase in the two cycles before the
synchronizer ends is held in its data phase instead of being lost.

The bridge is the only crossing. An AHB access becomes a request level whose
address and data sit in registers without reset. The request crosses to
clk_core through a two-flop synchronizer, the register file acts, and an
acknowledge level returns with the read data held stable, in a four-phase
handshake that idles low. Each side's handshake flip-flops are reset by their
own domain's reset only. The other domain's reset arrives as a synchronized
flag. The core side accepts a request only after a low sample of it that was
taken at the fourth ``clk_core`` edge after its own reset ended or later, and
refuses it otherwise. The request synchronizer resets to 1, so its reset value
never counts as that low sample. The delay covers the slave's late view of a
short engine reset. The slave may raise a request on its old view of the
engine and answer it with ERROR once the reset reaches it. Such a request
rises no later than one ``hclk`` period after the core's running flag, which
is set at the first edge after the reset, so it is already high at the fourth
edge and the core refuses it. This holds for an ``hclk`` period of up to
35 ns. After a reset too short for the slave to see, the core also refuses a
request that the slave has already ended on the acknowledge from before the
reset. That refusal comes at most three ``clk_core`` edges after the request
falls, and the slave raises no new request before the fourth ``hclk`` edge
after the fall, so the refusal reaches it while no request is up and answers
nothing (``hclk`` periods from 17.5 ns). A reset of either domain alone can
therefore neither write the register file behind an ERROR nor leave the
handshake stuck.

The register file has no asynchronous reset. It is cleared at ``clk_core``
edges while the bridge's settled flag is low, and that flag also keeps the
bridge from acting. An asynchronous clear could reach some bits of a register
before the bridge's own flip-flops and let the bridge capture a value that the
register never held, and no layout would order the two.

Clock gates sit behind ``vfe_clock_gate`` (an sdlclkp cell with its test enable
on ``scan_en``) and stop the lane array, the normalizer and the loader when
idle. The lane array counts as idle only once its drain chain is empty and no
ensemble write is pending. In test mode the reset synchronizers pass the reset
pin through.

The design has full scan, with eight chains stitched by location after
placement. Chain 7 holds the hclk flip-flops alone.

SRAM read capture
~~~~~~~~~~~~~~~~~

A macro's read data stays valid only until just after the next rising edge of
its ``clk0`` (the kit's model loses it 1 ns after the edge), and its capture
register samples it at that same edge. The macro's timing view launches
``dout0`` from the falling edge of ``clk0`` only, so static timing sees half a
cycle of hold margin where the real margin is that short interval, and a late
clock at the capture register goes unreported. The rule is therefore:

* For every macro, the latest arrival of the clock at each of its read-data
  capture registers, plus that register's hold time, must not exceed the
  earliest arrival of the clock at the macro's ``clk0``, with the 5% OCV
  derates applied.
* It is checked on the extracted clock trees at the slow and the fast corner.
  The 1 ns of the model is not counted as margin, since the macro has no
  characterised view of it.

The capture registers are ``capture`` in each bank of ``vfe_window_banks``,
and ``read_product`` and ``read_energy`` in ``vfe_ensemble``. They and all
eight macros are clocked by ``clk_core`` directly, with no clock gate in
between. The gated array clock only reaches registers that take data
from the capture registers a full cycle later. The load enables of
``read_product`` and ``read_energy`` must stay data enables, because a clock
gate placed in front of them would delay exactly the clock that this rule
bounds.

Clock trees
~~~~~~~~~~~

Each clock has its own tree, and the gated branches of clk_core hang off its
tree behind their clock gates. The targets below hold at every register clock
pin and every macro ``clk0`` pin of a clock, gated branches included. We take
them from the late arrival of the clock's rising edge, with propagated clocks,
the derates of the constraints and the database's own parasitics, so skew is
the spread of the late arrivals over all those pins.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Corners
   * - Skew between any two registers of one clock
     - 1.25 ns at slow, 0.5 ns at fast
     - slow and fast
   * - Insertion delay
     - 4.8 ns
     - slow
   * - Read capture margin
     - 0 ns or more
     - slow and fast

The read capture margin is the rule of the previous section, taken with the
common part of the two clock paths counted once.

The skew and insertion targets were 0.5 ns at both corners and 3.0 ns. The
routed base does not reach them: in run 48 (ECO round 2) clk_core's skew is
0.951 ns at ss and 0.340 ns at ff, with insertion from 3.737 to 4.688 ns at
ss, the latest sinks being the normalizer's registers in quad B's data
channel. Sign-off's setup and hold passed on that database in both modes at
every corner (setup +0.057 ns, hold +0.041 ns), so timing closes at that
skew, and the targets were restated to it (1.0 ns at ss, 0.5 ns at ff,
4.8 ns). Port registers stay within 0.346 ns of their mean at ss, inside
sign-off's 0.5 ns.

The ECO's fourth round of run 48 split quad B's tap root net, whose pins
stood at 0.500 to 0.503 ns of slew against the 0.5 ns limit, between its
clkbuf_16 and a twin of it; quad B's arrivals moved about 0.15 ns earlier
with the lighter load. After round 6 clk_core's skew is 1.228 ns at ss
(earliest ``u_ensemble.read_energy[18]_reg``, latest the normalizer's
``tree_rows[4][37]_reg``) and 0.431 ns at ff, insertion 3.470 to 4.697 ns
at ss, and sign-off passed on that database with setup +0.190 ns and hold
+0.053 ns in both modes at every corner. The skew target at ss is restated
to 1.25 ns there; port registers stay within 0.355 ns of their mean at ss.

The macros leave room for the trunk of clk_core only in the channels and the
spine, so the clock tree stage lays the trunk out itself and leaves only the
trees below it to the tree builder. From the clock pin at the south end of the
spine a root buffer drives a centre buffer in the middle of the address
channels. Three arm buffers beside the centre each drive one hop to a mouth:
quad A's data channel, the spine and quad B's data channel, all at the middle
height of the address channels, so each mouth is four stages from the pin.
Each mouth drives a tap for the ungated registers of its region (split in x at
the edges of the spine) and the clock gates that stand in that region. The
gate of the lane array hangs on the spine mouth, and those of the normalizer
and the peak fit on the mouth of quad B. The tree builder then builds one tree
below each tap and each gate. It does not balance these trees against each
other, so the stage measures the mean arrival below each tap and gate at ss
and puts ``clkbuf_4`` delay buffers ahead of the early ones. All positions
come from the macros and the clock pin, so the final revision uses the same
script.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Place
   * - Root
     - ``clkbuf_16``
     - 10 um inside the core above the clock pin
   * - Centre
     - ``clkbuf_16``
     - middle of the spine, middle of the address channels
   * - Arms, one for each mouth
     - ``clkbuf_16``
     - beside the centre
   * - Mouths
     - ``clkbuf_16``
     - middle of each data channel and of the spine, at the same height
   * - Taps of the ungated registers
     - ``clkbuf_16``
     - beside each mouth
   * - Delay buffers
     - ``clkbuf_4``
     - beside the tap or gate that they delay

Each macro's capture registers get two leaves of their own, one for each
half of the data face, one level above the tree's leaf that clocked most of
them. ``clk0`` hangs on the capture leaf nearest to it behind a ``clkbuf_4``
of its own. This buffer gives the read capture margin. The registers that
launch the macro's address, control and write data hang behind a capture leaf
as well, on a ``clkbuf_16`` tap beside ``clk0`` or among the capture
registers, whichever is nearer. They are thus clocked at the same depth as
``clk0``, and their data cannot change before the edge at the macro. Before
this, the launch registers sat on ordinary leaves that ran up to 0.8 ns ahead
of ``clk0`` at ss, and hold at the macro inputs missed by up to 2 ns on
extracted parasitics (run 15). A launch register that synthesis shares
between macros, such as the window banks' write enable and masks, goes with
the nearest macro, whose wire to it is the shortest.

With this structure the skew is 0.561 ns at ss and 0.260 ns at ff on
placement estimates (run 32), so the 0.5 ns target is met at ff and still
missed at ss. At ss the latest sinks are the launch registers behind the
capture leaves and the earliest are small leaves of the lane array.

Floorplan
---------

The macros are turned a quarter turn and grouped in two quads of four, each
facing its read-write pins into a shared vertical data channel and its address
pins into a shared horizontal address channel. Quad A (W0 to W3) sits against
the west core edge and quad B (W4, W5, P0, P1) against the east, with the lane
spine between them. Tile pins enter on the west, vector pins leave on the east,
and the AHB, scan, clock and reset pins are at the south end of the spine. The
outline, channel widths, pin pitches and the power grid are derived in the
floorplan document (Batur-VFE floorplan and power grid).

Outline
~~~~~~~

The outline follows from the utilization rule: standard-cell area with taps
over the core area that the SRAMs leave free, 46% for the final revision and
about 42.5% for the base, at about 1.5:1. The core height is two macro heights
plus the address channel, the core width two quads plus the spine, and the
spine width is what is left to meet the rule.

The cell area is that of the placed and repaired design with its clock
trees and taps, since that is what the core must hold. The first full pass of
the base (run 06) has 523,506 um2 after the clock tree. The final revision's
planned 8% more cells (38,300 against 35,500) bring that to about 565,000
um2, so 46% needs a free area of about 1.23 mm2. With the eight macros (2.276
mm2) the core is then about 3.51 mm2, or 2.29 x 1.53 mm at 1.5:1.

The core height is two macro heights plus the address channel, rounded to
whole rows, and the core width is two quads plus the spine. Compared with the
outline sized from the synthesized area alone (2212.60 x 1471.52 um, on which
the pass placed at 53.4%), the extra height goes to the address channels and
the extra width to the spine and to quad B's data channel, which are the
places that overflowed in that pass.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 2325.30 x 1561.28 um
   * - Core
     - 2302.30 x 1534.08 um, lower left at (11.50, 13.60)
   * - Core area less the SRAMs
     - 1,255,605 um2
   * - Address channel
     - 164.18 um
   * - Spine
     - 395.82 um
   * - Quad B data channel
     - 157.54 um
   * - Aspect ratio of the die
     - 1.49
   * - Base, run 06 cell area
     - 41.7%
   * - Final, with 8% more
     - 45.0%

The final revision synthesizes to 67,114 cells and 0.4289 mm2 (run 36),
against the base's 63,304 cells and 0.3964 mm2 from the same flow (run 35):
6.0% more cells and 8.2% more area. By the base's measure (the plan's
35,500 cells for the base's synthesized count) that is about 37,600 cells,
not 38,300, because most of the growth is flip-flops, which are large. After
the clock tree the final revision fills 45.0% of the free area (run 34) and
the base 41.8% (run 35). The planned 46% and 42.5% thus hold to within a
point, and the outline stays as derived. Since run 56 the sequencer reads
the loader's pair energies by select instead of copying them, and the final
synthesizes to 66,787 cells and 0.4240 mm2 (5.5% more cells and 7.0% more
area than the base; about 37,500 cells by the base's measure) and fills
44.7% after the tree, still within 1.5 points of the planned 46%.
