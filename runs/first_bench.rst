First bench run
===============

Commit f0ddc59, ``signoff run signoff/mce.toml --only lock,design,bench``: eleven runs in Verilator, 38 s of
simulation together.

Ten runs pass, among them the identity, every reset case, the register and stripe-error cases, all prior cases and
both stall runs. The gains run had failed in the runs before this commit, because the gain unit still placed the top
octave in one segment; the RTL now splits it at 12288 as the specification says, and the run passes.

The latency run fails::

    BENCH FAIL throttled input word 5563 (line 11, column 59) taken at cycle 17540, 1 cycles after its slot

It fails from the first stripe that reads priors on. There the prefetch holds the step about once in sixteen steps,
so the pipeline no longer keeps pace with a source that sends each line as one burst, and the workload run measures
979 input and 978 output pixels per kilocycle against the goal of 1000 (683 across stripe boundaries, where the
14-line flush of every 32-line stripe counts). Stripes without priors run at 1000. A deeper read-ahead in the
bench's frame store does not change it, so the cause is inside the prefetch. The run stays in the bench and is
listed as pending until the prefetch is fixed.
