ECO 1: STATUS.LINE_GAP in metal alone (release 1.3)
=====================================================

ECO 1 adds ``STATUS`` bit 4, ``LINE_GAP``, which tells software that the pixel source paused inside a line
(Interface of babahoyo-mce, section Line gaps). It is made on the routed 1.2 database of each revision with the
spare cells alone. The frozen RTL, bench, model and scripts of 1.2 stay as they are.

The change
----------

The patches in ``eco/line_gap`` change three RTL files (33 lines added), the model and case generator, and the bench.
The RTL keeps every register and adds two: ``u_stream_in.event_line_gap``, set in the cycle after a pause that the
rule counts, and ``u_config.status_register[4]``, sticky, cleared by writing 1 and by a core reset. The input unit
judges a pause from the step position, the buffer count and the pin register; while ``pix_in_ready`` is high at
most three pixels wait, so only the two low column bits and the line tail take part and no adder is needed (24 cells
against 32 with an adder, by a Yosys estimate in a scratch folder, not from a committed script). The bench gains a twelfth run, ``line_gap``, and every run checks bit
4 wherever the rule decides it (Testbench of ECO 1, below). ``make eco1-source`` applies the patches to a copy, and
the patched model writes the copy's cases.

Method
------

``make eco1`` runs four steps on the final database of a revision:

1. The final netlist of 1.2 and the reference netlist (the patched RTL, synthesized as 1.2 was) are read into JSON
   by Yosys with the cells' Liberty functions (``flow/eco_difference.py``). Registers pair by name. A data pin
   whose function differs over 4,096 random patterns, or whose cone reads a new register, is a target.
2. A target of an existing register is written as its old net combined with a small function: a SAT model where the
   two differ gives a point, the inputs that flip the difference there form a cube, and SAT proves the cube inside
   the difference and the OR of cubes equal to it. The cube's literals are then taken from old decodes where SAT
   proves an old net equal to an AND of some of them. A target of a new register is the reference cone, cut at
   reference nets that SAT proves equal to a net of the old netlist.
3. The patch is synthesized with every library cell marked dont_use but the spare masters that take 0.18 pF or
   more at ss (``nand2_2``, ``inv_2``, ``and2_2``, ``or2_2``, ``mux2_2``, ``buf_4``). The other four gate masters
   of a cluster take 45 to 86 fF, 200 to 400 um of wire, less than the nets between clusters need.
4. ``flow/eco_spares.tcl`` connects unused spares in the final database. Gates joined by patch nets form a group that
   takes one cluster where a cluster within 150 um of its aim holds all its masters, and otherwise each gate takes
   the nearest unused spare of its master. A group that drives an existing register aims at that register; a new
   register takes the spare flop nearest to its gates, its clock from the nearest ungated leaf of ``clk`` (a net of
   buffers from the clock port, with register clock pins on it) and its reset from the nearest buffer net of the
   synchronized core reset that the reference uses. The stage stops if a new register's reset or clock is anything
   else. Scan enable and scan data of the two flops stay tied, so they are on no chain. An old net that the patch
   reads more than 150 um from its driver gets the nearest unused ``buf_4`` as a tap where that buffer stands
   within half the distance. Every master is dont_use while the touched nets are routed again (incremental global
   route, detailed route curing antennas with metal bridges alone). The routed wires are then extracted with the
   kit's maximum rules, and each patch net over a slew or capacitance limit gets the nearest unused ``buf_4``
   beside its driver, in up to three rounds. The stage fails if any cell was added, removed, moved or resized.

The difference found
--------------------

Both revisions gave the same difference (``difference.log`` beside each patch):

- Three register pins differ: the D pins of the two new registers, and the D pin of
  ``u_config.access_read_data[4]``.
- Read data bit 4 is the old D net OR (an old net AND the new ``status_register[4]``). The SAT search found one cube
  of 20 literals (ring address 0x0003, a read, request seen and not yet acknowledged, the new flag) in three calls,
  and one old net proved equal to the AND of its other 19 literals: the read select of ``STATUS`` that bits 3:0
  already use. 20 cuts were proved and none refused.
- The new registers' logic is 16 reference cells between 22 cut nets: the buffered ``pix_in_valid``, ``pix_in_ready``,
  ``port_taken``, the buffer count, the step position's flags and low column bits, ``last_data_line``, and for the
  sticky bit the old clear decode and write data bit 4.
- Mapped onto the strong spare masters: 37 gates (19 ``or2_2``, 7 ``and2_2``, 6 ``nand2_2``, 5 ``inv_2``) and 2
  ``sdfrtp_1``, in three groups of 2, 8 and 27 gates. Taps and repairs took 10 (base) and 7 (narrowed) ``buf_4``.

Trial mapping on the 1.2 databases
----------------------------------

The mapping was tried on the 1.2 layouts of commit 88c78df before 1.2 was recorded (SC-1). The trials ran from the
working tree between commits 88c78df and 9bc979e, each as committed soon after, but the draft RTL of the third row
was never committed. What failed on the way:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and what followed
   * - Cone of each target cut only at nets equal by simulation
     - Read data bit 4 matched the old D net by simulation: a wrong cut, since the STATUS read select never fires
       among random patterns
     - Nets that read a new register are never cut, and each cut is proved by SAT (3 of 105 refused in the first
       round).
   * - Same, with proved cuts
     - 265 reference cells, the whole bit-4 read multiplexer: the failure SC-1 foretold
     - The changed pin is written as old net and cubes, from old decodes: 2 gates.
   * - Patch from an RTL draft with a 7-bit adder
     - 38 gates, 11 of them ``a21oi_1`` and 2 ``xor2_1``, one of each to a cluster
     - The RTL patch judges the line tail from two column bits: 28 gates, no ``xor2``.
   * - Each gate at the nearest spare to its own aim
     - Narrowed revision setup -0.627 ns at ss on ``u_ring_node.access_address[0]`` (ring_clk) to
       ``access_read_data[4]``, a 13.33 ns maximum-delay path: the ``a21oi_1`` and ``inv_2`` of bit 4 stood in
       clusters 00 and 26 with 0.050 pF between them (1.55 ns)
     - Gates joined by patch nets share one cluster where one within 150 um holds them: +0.246 ns.
   * - Mapping onto all ten gate masters, 28 gates
     - Sign-off's electrical check on the base ECO layout: 21 pins over the slew limit at ss (worst 3.53 ns) and 8
       over capacitance (``spare_07_a21oi_1_0/Y`` 110 fF against 45 fF); setup and hold were met
     - The weak masters are left out of the mapping (37 gates). A ``buf_4`` after each long spare output was tried
       next and made it worse (setup -5.1 ns base, -1.9 ns narrowed): each cluster has one ``buf_4``, so most
       gates reached a buffer in another cluster. Taps at old drivers and repairs on the extracted wires followed.
   * - Strong masters, taps within half the reach
     - Flow extraction at the maximum rules: 3 (base) and 7 (narrowed) pins over, an old ``nand3_1`` decode and
       two ``or2_2`` nets
     - Up to three rounds of ``buf_4`` beside each driver over a limit: 3 and 2 repairs, then none over.
   * - First base run to sign-off's logic checks
     - ``[frozen]`` base_layers failed: the incremental global route cured an antenna with a diode
       (``ANTENNA_94`` and three fill cells in place of a ``fill_8``)
     - Every master is dont_use while routing, detailed routing cures antennas with bridges, and the stage counts
       cells before and after: jumpers only, no cell.

With those fixes the clusters carry the change, though not compactly: the 37 gates, 2 flops and the buffers use 19
of the 40 clusters in each revision, because the mapping leans on ``or2_2`` and ``and2_2``, of which a cluster has
one. Spares of every master stay unused. The farthest reach of a used spare, to the cells on its nets, is 1,230 um
in the base revision, at the tap that reads the buffered ``pix_in_valid`` 788 um from its driver at the west edge,
since the strips beside DLB hold no cluster (SC-3), and 1,018 um in the narrowed one (two ``or2_2`` of the same
cone; its tap stands 726 um from the driver). The median reach of a gate is 488 um and 360 um.

Results of the development builds
---------------------------------

Flow figures of ``make eco1`` at commit 9bc979e on the 1.2 layouts of commit 88c78df, before and after the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - Base ECO 1
     - Narrowed 1.2
     - Narrowed ECO 1
   * - Setup at ss (ns)
     - +0.500
     - +0.500
     - +0.274
     - +0.183
   * - Hold at ff (ns)
     - +0.137
     - +0.137
     - +0.147
     - +0.149
   * - Nets routed again (first route, repair round)
     -
     - 89, 9
     -
     - 86, 6
   * - Slew or capacitance misses, kit's maximum rules
     -
     - 3, then 0
     -
     - 2, then 0
   * - Cells added, removed, moved or resized
     -
     - 0
     -
     - 0
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The recorded run at commit 9ed3688 rebuilt both layouts and gave the same flow figures. There the sign-off command
passed every check of both ECO levels but the four ``tool:`` rows: ``[frozen]`` with 0 changes to base layers,
placement, ports, pins and outline, and 0 cells added, removed, moved or resized (257 and 375 nets rerouted by its
count, which takes in the neighbours that the router moved); equivalence with the synthesized patched RTL;
crossings, with the two flops reset from the synchronized core reset; the bench on the final netlists. Setup at ss
is +0.408 ns (base) and +0.366 ns (narrowed), hold at ff +0.124 and +0.135 ns (Releases 1.2 and 1.3 sign-off).

In the base revision ECO 1 sets the worst setup path at ss: ``u_ring_node.access_address[1]`` (ring_clk) to the new
``STATUS`` bit, through the clear decode of the sticky bit, six ``or2_2`` and an ``and2_2`` in six clusters at 1.1
to 1.3 ns a stage, +0.408 ns against the 13.33 ns maximum delay of the ring crossing (+0.594 ns in 1.2). The flow's
own extraction read +0.500 ns.

The mutants of the patched RTL passed (93.3% and 85%, the same five survivors as 1.1), but none of the draw fell
in the new logic. Two mutants were made by hand in the patched RTL and run through the bench: the sticky bit's
clear taking only bits 3:0 of the write was caught by the ``line_gap`` run ("LINE_GAP 1, expected 0"); the column-0
term of the input unit ignoring the pixel in the pin register survived, since no case paused for exactly one cycle
right after a line's first pixel with the buffer empty and nothing else set the flag. In a burst stripe the buffer
never empties, so the ``line_gap`` case (commit a38a0c4, after the recorded run) now pauses before line 3 of a
stripe to empty it, then for one cycle after that line's first pixel, and expects the flag set; a guard fails the run
if that pause never happens. The mutant then failed the bench ("LINE_GAP 0, expected 1"), and the patched design
passed.

Testbench of ECO 1
------------------

The bench patch was written from the interface note alone. A monitor classes each cycle with ``pix_in_ready`` high
and ``pix_in_valid`` low by the source's position in the stripe (counts from stripe position 8, undecided at
positions 1 to 7 and just before a misplaced start, never at a line start, between stripes or among dropped words),
and each STATUS read then expects bit 4 set, clear, or not judged. Bits 3:0 are still checked against the model.
The ``line_gap`` run (H = 16, filter on) covers: output and write-back stalls, prior-stream stalls (latency 600,
25% stalls), and a misplaced stripe start at line 6, column 37, all with a burst source and the flag clear; one
pause in a line (set); writes of 0x01 and 0x10; a pause held through a clearing write (set again); a ring reset
(kept); a core reset (cleared); and, since commit a38a0c4, a one-cycle pause right after a line's first pixel with the
input buffer emptied by a pause before the line (set). On the unpatched RTL nine of the twelve runs failed at the first read expected set.
Weaknesses, as written by the bench: set winning over a clearing write in the same cycle is shown only with a pause
that covers the whole write; the two-cycle delay is checked with margins of 3 to 4 cycles; pauses at stripe
positions 4 to 7 and the not-seen cases are never judged.

Not done
--------

- The two new flops are not stitched into a chain: stitching would change the chain order that the shift check and
  the base revision take from the narrowed placement, and was not tried. They are a loss to scan coverage of 2 of
  7,980 flops, in ``signoff/pending``.
- The spare choice does not weigh timing: it aims groups at their registers or their gates' mean place. The clear
  decode of the sticky bit spreads over six clusters because a cluster has one ``or2_2``; a mapping that follows
  each cluster's mix of masters would keep it in two.
- Of the cluster's gate masters, ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``nor2_2`` are left out of the mapping for
  their drive; they stay useful only for changes whose nets stay inside one cluster.
- The difference finder pairs registers by name and assumes that the registers of 1.2 are in the reference; a change
  that removes or renames a register would stop it.
