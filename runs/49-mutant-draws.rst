Mutant draws at seeds 2 to 4
============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic from each expression's text, and ``--seed N`` gives another
draw. The default draw of release 1.2 (``signoff/bsc_metal.toml``) caught 28
of 30 and 20 of 20, but the draws at seeds 2, 3 and 4 fell under the bar of
26 of 30, and every survivor lay in release 1.0 logic: the window, egress,
clock-gate enables and SRAM enables. We ran the four draws on the release 1.2
bench and RTL before and after the bench changes below. The RTL of every
release is unchanged.

Each draw was run as::

   signoff run signoff/bsc_metal.toml --only mutants --seed N --out build/mut/bsc_metal_sN -j 4

and without ``--seed`` for the default draw. The before runs used a copy of
commit e9180e4 with its own ``make metal-src``, the after runs a copy of the
working tree at commit a67dae4.

.. list-table:: Release 1.2 draws, caught of 30 (all) and of 20 (control)
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
     - Run time before, after
   * - default
     - 28 (11, 28)
     - 20
     - 29 (28)
     - 20
     - 3 min 18 s, 2 min 52 s
   * - seed 2
     - 23 (11, 16, 17, 18, 22, 24, 31)
     - 20
     - 26 (11, 16, 17, 31)
     - 20
     - 5 min 11 s, 4 min 43 s
   * - seed 3
     - 24 (10, 12, 14, 17, 26, 29)
     - 18 (106, 110)
     - 28 (14, 17)
     - 18 (106, 110)
     - 5 min 37 s, 4 min 28 s
   * - seed 4
     - 23 (1, 4, 11, 16, 21, 24, 25)
     - 16 (90, 91, 98, 102)
     - 26 (1, 11, 16, 24)
     - 16 (90, 91, 98, 102)
     - 6 min 18 s, 5 min 40 s

Survivors are in parentheses. Mutants that sign-off proved equivalent and
replaced are not counted (0, 2, 2 and 1 in the all draws, 2, 1, 3 and 1 in the
control draws, the same before and after). Every draw now passes both bars. Numbers are those of each
draw; mutant 11 of the default draw is not mutant 11 of seed 2.

New bench runs
--------------

The bench already has the twelve runs that sign-off allows, so the new cases
ride on three runs, each behind a core reset with no access in flight:

- ``window`` goes on to the ``latency`` case. Each lane in turn takes streams
  0 and 1 alone, in a slot of its own. The window case's two timed PRBs come
  first, then every PRB of the band in symbol 3, opened by stream 0 and
  completed by stream 1's PRB behind it, so from PRB 40 on each slot last held
  a drained PRB. Each timed part starts once the words before it have left.
  The bench checks the 14-cycle latency of the interface document (Latency)
  on all 1,100 PRBs, and, for the band's PRBs, that the samples from the
  PRB's first to its completing one transfer back to back, since none of the
  three stalls of the specification (Drain and stalls) applies.
- ``swap`` goes on to the ``overrun`` case. Stream 0 stays 35 to 39 PRBs ahead
  of stream 1 over the band, then each lane in turn forces PRBs one at a time
  while the other lanes hold drained and incomplete PRBs in the forced slots.
  The case reads the counters and ``STATUS`` at the end (160 overruns), and a
  map write while a commit is armed is rejected.
- ``core_reset`` ends in scan mode. A reset pulse with ``scan_mode`` high must
  open both west readies by ``clk`` edge 2, since the bypass leaves out the
  synchronizer. Weight words are written, then written again with ``scan_en``
  high, and after both resets they must read as first written, because no
  SRAM is written in shift (Specification, Scan) and weight words survive a
  core reset. Port checks pause while ``scan_en`` is high, where a stitched
  netlist's ports carry chain data.

``model/gen_cases.py`` writes both cases; ``make cases`` regenerates every
committed case exactly (``diff -r`` against a fresh ``--out`` folder), and the
12 model tests pass. The window run grew from 18,288 to 187,962 cycles and the
swap run from 11,251 to 46,513. The twelve runs took 7.1 s together in the
simulator that sign-off uses (8.8 s before, on a busier machine), well inside
sign-off's 40 s and the CI budget. The same three runs pass in the team's
simulator, and the four-state idle run passes on the RTL.

The failures that now catch the earlier survivors:

.. code-block:: text

   default 11  BENCH FAIL WEIGHT[3][0][0] after a write in shift: read 00a6c095, expected 00593f6a (test core_reset)
   seed 2, 18  BENCH FAIL samples 14964 to 14987 took 25 cycles, expected 24 (test window)
   seed 2, 22  BENCH FAIL register read 310 at 0007: got 000000a4, expected 000000a0 (test swap)
   seed 2, 24  BENCH FAIL beam 12268 word 1944 (case line 7776): got tag 006aafec data 2a1512a7e6370dd4, ...
   seed 3, 10  BENCH FAIL WEIGHT[3][0][0] after a write in shift: read 00a6c095, expected 00593f6a (test core_reset)
   seed 3, 12  BENCH FAIL ing_smp_ready 0 ing_sec_ready 0 at clk edge 2 after rst_n rose in scan_mode (test core_reset)
   seed 3, 26  BENCH FAIL watchdog after 50000 cycles without progress: ... (test swap)
   seed 3, 29  BENCH FAIL beam 12268 word 2592 (case line 10134): got tag 00abafec data 293df4ee0b020321, ...
   seed 4, 4   BENCH FAIL register read 310 at 0007: got 00000090, expected 000000a0 (test swap)
   seed 4, 21  BENCH FAIL watchdog after 50000 cycles without progress: ... (test swap)
   seed 4, 25  BENCH FAIL no egress word 14 cycles after the completing sample (test window)

Seed 2's 18 makes lane 2 wait one cycle for slot 24 after a drain, 22 and 4
count an overrun twice or lose one, 24, 29 and 26 give wrong words or a
deadlock under forced drains, 21 loses the forced mark, and 25 leaves lane 0's
slots drained after a boundary. Default 11 and seed 3's 10 enable the lane 3
weight SRAM in shift, and seed 3's 12 holds the core in reset in scan mode.

Survivors answered by a proof
-----------------------------

``tests/formal/prove_patch.sh`` now takes the one module of ``rtl/`` that a
patch changes, with its gates rewritten as enables on whichever clock input
drives them and its gate-free submodules read in. ``--functional`` holds
``test_enable`` at 0 in both copies, for a mutant that shows only while a
clock gate's test pin is high, which sign-off's own rule sets aside where the
scan inputs are held. ``--view`` applies a reading patch to both copies; the
two views zero a data output while its valid is low. A module with two clocks
is taken with both ticking together. ``tests/formal/prove_draws.sh`` runs the
six proofs below, three for the earlier releases' draws, and a visible variant
beside four of them, each of which must end with a counterexample. The times
in the table are from its first run.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Proof
     - Result
   * - seed 2, 11
     - egress ``turn`` bit 2 inverted. Picks are taken modulo 4, so only
       ``egr_data`` and ``egr_tag`` while ``egr_valid`` is low, and the skid
       word in shift, differ
     - ``--functional --view egress_valid_view.patch``
     - equivalent (1 s)
   * - seed 3, 17
     - lane 1 ``selected`` not cleared at a boundary, read only with ``held``
     - full
     - equivalent (122 s)
   * - seed 3, 110
     - ``~rst_n`` left out of the take gate's enable; every register behind it
       that is not 0 keeps the gate open
     - ``--functional``
     - equivalent (133 s)
   * - seed 4, 1
     - lane 2's M2 product registers load every cycle; the accumulator takes
       a product only with ``prod_valid``
     - ``--view cmul_valid_view.patch``
     - equivalent (4 s)
   * - seed 4, 16
     - the counter gate always open; every counter holds when no event and
       no write arrive (release 1.2 ``bsc_regs``)
     - full, clocks together
     - equivalent (7 s)
   * - seed 4, 102
     - ``receive_slot`` loads at every decision edge; it is read only while
       ``receiving`` is set
     - ``--functional``
     - equivalent (524 s)

The visible variants (``turn`` bit 0, the take gate without ``head_valid``,
the product gate shut, the counter gate without the unmapped event) gave
counterexamples in 1 to 45 s. ``make prove-mutant28`` still passes (131 s)
and fails on its visible patch.

Listed misses
-------------

These survivors stay, each with its reason:

- Seed 2, 16 (``zero_pop`` ignores ``hold_count``): a second count-0 end in a
  row takes effect 2 cycles earlier. Only the time at which PRBs completed by
  an end drain changes, and the interface states no latency for them.
- Seed 2, 17 (lane 1 counts every slot as recent while ``take_d2_valid``):
  a complete PRB of lane 1 that waits for the drain is hidden for one cycle
  three cycles after each take, so its drain can start a cycle late. That
  needs a backlog, where the interface gives no figure; the latency check's
  conditions exclude it. The window-level proof was undecided (900 s).
- Seed 2, 31 (one bit of lane ``lane_work`` stuck at 1 on the copy that feeds
  the clock gates): the lane's table gate and lane gate stay open. Power only,
  but the change spans the window's output and the lane's gate, which no
  single-module proof covers.
- Seed 3, 14 and 106 (a partial-sum SRAM enabled in shift): shows only at the
  SRAM pins while ``scan_en`` is high. The reset that must follow shift clears
  the touched bits, so the words are overwritten before they are read. The
  bench checks the rule on the weight SRAMs, whose words survive a reset.
- Seed 4, 11 (``&drain_empty`` left out of ``egress_empty``): a commit can
  apply up to two cycles before the last word leaves a drain FIFO. Words carry
  their own settings and the lane gate stays open for a non-empty FIFO, so
  only the boundary bubble shortens, which the interface does not time.
- Seed 4, 24 (test enable of the active-settings gate stuck at 0): shows only
  in shift; the reset after shift clears those registers.
- Seed 4, 90 (lane 0 ``take_d2_valid`` stuck at 0): the window-level proof
  fails on a counterexample in which the active settings change every cycle,
  which the block never does. By reading, the frontier includes the taking
  stream by the third cycle after a take, so no port should change; not
  proved.
- Seed 4, 91 and 98 (lane gate enable: a product term inverted, lane 3's
  enable stuck at 1): the lane gate opens more, or closes only while a product
  is valid with every other term low, which a held, undrained PRB prevents.
  Power only; a proof needs the lane with its submodules and nested gates,
  which the script does not take.

Releases 1.0 and 1.1
--------------------

The same bench changes are in ``tb/`` and ``model/`` for release 1.0 and ride
into releases 1.1 and 1.2 through the patches. ``eco/model.patch``,
``eco/bench.patch``, ``eco/metal/model.patch`` and ``eco/metal/bench.patch``
were taken again as the difference of trees built by applying each release's
patches in order and regenerating every case with its model. Apart from line
numbers and context, only the release 1.1 model patch changed: the two new
cases end with ``end_counters``, so under that model they read ``CNT_SAT``
too (4 lines more in each ``regs.hex``). The RTL patches came out byte for
byte the same. In both patched copies the model regenerates the copy's cases
exactly and its 16 tests pass.

The seed draws ran on both earlier releases too, before (commit e9180e4) and
after (a67dae4). Their draws differ a little from release 1.2's, since the
patched files hold other expressions.

.. list-table:: Releases 1.0 and 1.1 draws, caught of 30 (all) and of 20 (control)
   :header-rows: 1

   * - Configuration, draw
     - Before, all
     - Before, control
     - After, all
     - After, control
     - Run time before, after
   * - ``bsc``, seed 2
     - 23 (11, 16, 17, 18, 22, 24, 31)
     - 19 (110)
     - 26 (11, 16, 17, 31)
     - 19 (110)
     - 6 min 25 s, 6 min 16 s
   * - ``bsc``, seed 3
     - 24 (10, 12, 14, 17, 26, 29)
     - 18 (106, 110)
     - 28 (14, 17)
     - 18 (106, 110)
     - 5 min 31 s, 5 min 11 s
   * - ``bsc``, seed 4
     - 22 (1, 4, 11, 16, 21, 24, 25, 30)
     - 16 (90, 91, 98, 102)
     - 25 (1, 11, 16, 24, 30)
     - 16 (90, 91, 98, 102)
     - 6 min 52 s, 6 min 15 s
   * - ``bsc_eco``, seed 2
     - 23 (11, 16, 17, 18, 22, 24, 31)
     - 19 (110)
     - 26 (11, 16, 17, 31)
     - 19 (110)
     - 6 min 42 s, 6 min 48 s
   * - ``bsc_eco``, seed 3
     - 24 (10, 12, 14, 17, 27, 30)
     - 18 (106, 110)
     - 28 (14, 17)
     - 18 (106, 110)
     - 6 min 40 s, 6 min 8 s
   * - ``bsc_eco``, seed 4
     - 23 (1, 4, 11, 16, 21, 24, 26)
     - 16 (90, 91, 98, 102)
     - 26 (1, 11, 16, 24)
     - 16 (90, 91, 98, 102)
     - 6 min 53 s, 7 min 25 s

These ran two at a time, so they took longer than the release 1.2 draws. The
default draws before caught 28 of 30 (survivors 11 and 28) and 20 of 20 on
both releases (3 min 46 s and 3 min 25 s); the final runs below give them
after.

Every survivor after the change has the text of a release 1.2 survivor and
the same answer, except for the first two below:

- ``bsc`` seed 4, 30 (lane 0's frontier compare reads bit 0 of one side as
  0). Clearing the low bit of a in a < b changes the result only where a and
  b are equal, and both arms then carry the same value, so the minimum stays.
  Proved equal at the window's ports (``bsc_s4_mutant30.patch``, both of lane
  0's compares). Sign-off does not read the proof, so this draw stays at 25 of
  30, one under the bar, with every survivor proved or listed.
- ``bsc`` and ``bsc_eco`` seed 2, control 110 (lane 1's drain read hazard
  ignores the broadcast register). By reading the RTL, a PRB's drain read
  starts several cycles after its completing sample has left the broadcast
  register, and later samples of a complete PRB are late and not taken, so
  the term should never decide. The lane with its submodules is out of the
  proof script's reach, so it is a listed miss.
- Seed 4, 16 falls on each release's own ``bsc_regs``; it is proved on
  release 1.0's (``bsc_s4_mutant16.patch``) and release 1.1's
  (``bsc_eco_s4_mutant16.patch``) as on release 1.2's.

Final runs
----------

From the project's root at commit a67dae4 with the proof patches beside it,
after ``make eco-src metal-src`` (every patch applied without offset or
fuzz)::

   signoff run signoff/bsc.toml --only design,bench,mutants --out build/mut/bsc_default -j 4

and the same for ``bsc_eco`` and ``bsc_metal``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Design, bench
     - Default draw, all
     - Default draw, control
     - Bench cycles
     - Run time
   * - ``bsc``
     - 14 of 14, 16 of 16
     - 29 of 30 (28)
     - 20 of 20
     - 56,088
     - 3 min 42 s
   * - ``bsc_eco``
     - 14 of 14, 16 of 16
     - 29 of 30 (28)
     - 20 of 20
     - 56,196
     - 3 min 58 s
   * - ``bsc_metal``
     - 14 of 14, 16 of 16
     - 29 of 30 (28)
     - 20 of 20
     - 56,196
     - 3 min 42 s

Mutant 11 of the default draws (lane 3's weight SRAM enable stuck at 1) is
now caught on all three releases by the write in shift; before, only the
four-state idle run caught it. Mutant 28 stays, proved in run 41. The ingress
rate stays at 94.2%.

``tests/formal/prove_draws.sh build/mut/formal/final`` then ran every proof
above and the visible variants: ``PROOFS PASS``, 13 of 13 as expected, in
about 18 minutes (``bsc_metal_s4_mutant102`` 455 s, ``bsc_s4_mutant30``
171 s, the rest under 3 minutes each).

Not run
-------

- Sign-off's gatesim and coverage checks were not run with the new bench.
  In their stead the ``window``, ``swap`` and ``core_reset`` runs of the
  release 1.1 bench passed in the team's simulator on release 1.1's routed
  netlist, whose chains are stitched (``core_reset`` from X and from three
  random starts, the others from X), and on its synthesized netlist from one
  random start. Releases 1.0 and 1.2 were not run at gate level.
- The interface document gives no figure for the scan-mode reset release that
  the bench checks (open by edge 2), nor for the two timing-only misses above.
- The proofs are of the rewritten module alone, from an all-zero start; the
  functional ones cover ``test_enable`` low only, and the counter proof the
  two clocks ticking together.
