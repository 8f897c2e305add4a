Mutant survivors
================

The mutant check of the last whole sign-off run (Second recorded sign-off, in Sign-off on the new floorplan) caught
27 of 30 mutants over all modules and 17 of 20 in control logic. Both bars were met, but six mutants survived, and each asks for a better test.

We worked each survivor through the RTL and then applied it by hand to a copy of the RTL outside the repository.
The bench was built from that copy with the sign-off command's Verilator options, and all eleven runs of
``design.json`` were run on it. To see whether a survivor changes anything at the ports at all, we also traced every
output port at every edge of both clocks, for the mutated and the unmutated design, and compared the traces.

Only mutant 13 changes the ports in a way that the interface can state. The others leave every port unchanged in
every cycle of the eleven runs, or change only the time at which a ring response leaves.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test that catches it, or why there is none
     - Run that showed it
   * - 13, ``mce_stream_out.sv:57``, the output buffer count is never reset
     - A core reset no longer clears the count. The buffer still drains, one word a cycle, because
       ``pix_out_valid`` is held low. Even the shortest core reset (two cycles and the two release stages) empties
       a full buffer of four, so no lost word is offered after the reset. The lost words do pass through
       ``pix_out_data`` while ``pix_out_valid`` is low.
     - Caught. The interface now states that ``pix_out_data`` and ``wb_data`` change only when a word is offered
       (Interface of babahoyo-mce, sections Pixel streams and Frame store streams), and every bench run checks it.
       The ``core_reset`` run holds both sinks before each core reset, so the reset finds words in both buffers.
     - ``core_reset``, seed 4, on the mutated copy, and in the mutant check of commit 068b221
   * - 19, ``mce_sram_512x32.sv:50``, chip select of PP1 port 0 stuck active
     - PP1 reads in every idle cycle. The capture flop takes read data only after a read that the prefetch asked
       for, so no idle read reaches a flop. In shift mode the chip select is active too, against Plan of
       babahoyo-mce, section Clocks, resets and modes.
     - Miss. No port differs in functional mode. The change shows only at the macro pins, and the mutant check
       flattens the design and reads it without assertions, so the wrapper's port rules are not in the mutated
       design, and the bench sees only ports. Words written in shift mode are written again before they are read
       after the reset that follows.
     - All eleven traces equal to the unmutated design's
   * - 27, ``mce_reconstruct.sv:95``, ``j == 7'd114`` decoded as 112
     - ``out_read_active`` is loaded two steps earlier, from the same line-time and height. Steps 113 and 114
       carry G2 reads and G2 and R1 writes, and none of them looks at it, so every RLB access stays the same.
     - Miss. Equivalent, at the macro pins as well. The command's proof did not finish within its limit.
     - All eleven traces equal
   * - 95, ``mce_decompose.sv:726``, ``l1_band`` loaded at every step
     - ``l1_band`` is loaded at odd steps too. The L1 filter takes its coefficient at odd steps, before that load,
       so the extra value only fills pipeline slots without a valid flag. The write-back, the reconstruction and the
       motion measure never use those slots.
     - Miss. Equivalent at every port.
     - All eleven traces equal
   * - 96, ``mce_ring_node.sv:192``, ``access_request`` not held
     - The request to the core becomes a pulse of one ring cycle instead of a level held until the acknowledge is
       seen. At 75 MHz the core's synchronizer always takes a 50 ns pulse, performs the access once and holds the
       acknowledge for three or four core cycles, which always spans a ring edge. Every access is performed and
       answered with the same status and data, two ring cycles earlier. A reset cuts the pulse as it cuts the
       level.
     - Miss. The four-phase handshake is stated in Plan of babahoyo-mce, section Register ring, but it is
       internal. The interface states no response time, and a lower bound on it would be a test made to fit the
       mutant. Every bench run already reads registers back after ring writes, with and without resets.
     - Traces: the same bytes on ``ring_out``, each response two ring cycles earlier (``identity``: byte 0 at ring
       cycle 23 instead of 25)
   * - 108, ``mce_reconstruct.sv:204``, middle-row read always active
     - RLB port 1 also reads at phase 0 outside the line-times that read R1 for the output (t from 13 to H + 12).
       The data lands in the middle-row return register, and the next scheduled read replaces it before the level-0
       expand uses it.
     - Miss. No port differs. The extra reads break only the RLB schedule in Plan of babahoyo-mce, section Memory
       map, which the mutant check cannot see, as for mutant 19.
     - All eleven traces equal

Mutant 13 on the mutated copy::

    test=core_reset,seed=4    BENCH FAIL pix_out_data changed from 0ec5 to 0dc6 with pix_out_valid low (3 errors)

The other ten runs pass on that copy, and all eleven pass on the unmutated RTL.

Write-back buffer at a core reset
---------------------------------

The same rule holds for ``wb_data``, so we check it as well. A lost reset of the write-back buffer count, applied
like mutant 13, still passed all eleven runs with the new check in place. The ``core_reset`` run stopped both sinks
three input words before each reset, and a step gives the write-back less than half a word, so its buffer was
empty at both resets. The write-back sink now stops 16 input words before the pixel sink (commit ce52859), and the
same mutation fails::

    test=core_reset,seed=4    BENCH FAIL wb_data changed from ffaa0058ff98ff4c to 014afff40023ffd3 with wb_valid low (1 errors)

The figure of 16 was found by trial on this case. With 12 the buffer was still empty at the first reset, and with
20 it filled, the step stopped and the input never reached the reset point, so the run ended on its watchdog. A
change of the case can empty the buffer again without any run failing.

Results
-------

``signoff run signoff/mce.toml --only mutants --out build/so_mutants -j 4`` on commit 068b221, with the same draw as
the whole run (only the verdict of mutant 13 changed in ``mutants.csv``)::

    PASS  mutants      2 of 2 items passed, 433 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After (commit 068b221)
   * - Mutants caught, all modules
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - Survivors
     - 13, 19, 27, 95, 96, 108
     - 19, 27, 95, 96, 108
   * - Bench check (``--only bench``, 4 threads)
     - 33.6 s, 24.1 s of simulation (commit c569ee9)
     - 29.5 s, 21.4 s of simulation

The bench grew by no run, and the ``core_reset`` run still takes 48,737 cycles.

Not run
-------

- Gate-level simulation, which runs the same bench and therefore the new checks on both netlists. This worktree has
  no netlist of its own.
- Coverage, and the rest of a whole sign-off run.
- No proof was made for mutants 19, 27, 95, 108 and 96. Their equivalence at the ports rests on the reasoning above
  and on the traces of the eleven runs, not on a proof over all inputs.

Release 2.0
-----------

The 2.0 RTL draws a new set of mutants. The first run of the 2.0 bench caught 30 of 30 and 16 of 20 in control
logic; the survivors were 94, 98, 99 and 100:

- 94: the back-to-back opening of a stripe lost (``data_end_step`` stuck at 0 in the wrap condition of
  ``mce_stream_in``), so the next stripe opened one cycle later from the wait at the boundary. The latency run has
  a line period of 160, where the next stripe's first pixel arrives after the wait has begun either way, and the
  workload, a burst source at period 128, checked no per-pixel latency. The workload now states its line period,
  which switches on the bench's checks of one latency figure for every pixel (1,797 cycles, 14 x 128 + 5) and of
  ready high inside each frame. The mutant fails them: ready low inside frame 0 after input word 4,099, and output
  line 18 one cycle late.
- 99: the write enable of replay-store entry 77 inverted, so that the entry took every other column's gap. The cases'
  gap patterns were the same at neighbouring columns. A new case, ``replay`` (two frames of two stripes at H = 16,
  back to back, a gap of 1 to 15 cycles drawn once before every odd column and none before even ones, the same in
  every line), is run with the latency case. The mutant sets ``LINE_PATTERN`` against the model; without that read,
  the latency check alone caught it in the flush (column 77 of a flushed line six cycles early).
- 98: an L1 band register of the decomposition also written on odd steps. The filter takes the value of the even
  step's write at the same edge at which the odd write lands, and the next even write replaces it, so no port can see
  it: with the mutant, a bench that wrote every output port each cycle gave traces identical to the RTL's in all
  twelve runs.
- 100: the ring request a pulse, which the 1.x draw had as 96. The first response byte comes 14 ring cycles after
  the first request byte instead of 16; Interface of babahoyo-mce, section Register ring, sets no response time.

With the two new checks the draw gives 30 of 30 and 18 of 20 (recorded run at 39bd68e: 100% and 90%), and 98 and 100
stay listed. The 2.0 bench's schedule check, fed by a recorder bound into the SRAM models, was written against the
1.x survivors 19 (PP1 chip select stuck active) and 108 (RLB middle-row read, on port 1, always on): in a mutant run
of the 1.x RTL with the 2.0 bench, in a scratch copy, the mutants of PP1's chip select and of RLB's port-1 select
were caught, and hand mutants of the RLB port-1 read forced on and forced off failed the check.

Release 2.1
-----------

The 2.1 RTL draws again (recorded run at e6a5490): 30 of 30 caught, one more proved equivalent, and 19 of 20 in
control logic. Two mutants fell in the new clock-gate enables, the tag decode of AL1's returns (24) and the unpack
entry pair decode (101), and both were caught. The survivor is 97, the ring request a pulse, which is 2.0's survivor
100 under the new numbering. 2.0's survivor 98 (an L1 band register also written on odd steps) is not in this draw.
The bench is locked for release 2.1, so 97 stays listed in ``signoff/pending`` and gets no test here.

Release 2.2
-----------

The bench now times every ring response against the fixed response time that Interface of babahoyo-mce, section
Register ring, states (byte 0 at edge n + 9 after the request's byte 0, later behind a packet being passed on, n + 3
with the core in reset), with a case of packets for other nodes 1 to 7 idle cycles after a request. Mutant 97 answers
at n + 7 and fails every run (commit e3c29ac). In the recorded run of release 2.2 (commit 988e918) the draw catches 30
of 30, one more proved equivalent, and 20 of 20 in control logic, both on the 2.1 RTL and on the patched RTL of ECO 2,
so no survivor stays listed.
