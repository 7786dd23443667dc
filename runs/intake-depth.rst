Intake depth against lost par_clk edges
=======================================

A bank serves at most half a descriptor a cycle, because every descriptor reads its bank at L2/L3 and
writes it back five cycles later. A random run of same-bank descriptors on one port therefore backs up
that port's intake queue, and when the queue fills, par_ready is low at a par_clk edge (review table,
row R3-4). We measured how often this happens at intake depths 4, 5, 6 and 8, and what the depth costs
in synthesis. The requirement is 1,000 descriptors per 1,000 clk_core cycles with uniformly hashed
flows at any fire rate, and no lost par_clk edge.

Setup
-----

- RTL of commit ``474bdfc`` (main when the runs started) with ``INTAKE_DEPTH`` set in a copy of ``trg.sv``, Verilator 5.046 at -O1.
- The bench is the top-level bench with a long lost-edge test added (``dxlong``). Each window offers a
  descriptor on both ports at every one of 500 par_clk edges (1,000 clk_core cycles), and an edge with
  either par_ready low counts as lost. No port was ever left without a descriptor to offer.
- Storm workload: one flow per set, a program that matches every flag and an aging limit of 0, so every
  descriptor fires, with 10% ring traffic. The ports stop and the fire queue drains between windows.
- Uniform workload: the programs of the workload run over a pool of 3,000 random flows, hashed by
  CRC-32C, with 20% ring traffic and cap_ready at 90%. Traffic runs on between windows.
- A monitor bound into the bench takes each intake queue's occupancy (write pointer less read pointer)
  at every clk_core edge inside the windows. It counts the rises into each occupancy and the peak of
  each port in each window.
- 16 seeds (1 to 16) of 5,000 windows, so 80 million cycles per depth and workload, six runs at a time.
  A storm run took about 120 to 140 s and a uniform run about 40 s.

Every one of the 128 runs ends ``BENCH PASS``, with the reference model and the counters checked.

Results
-------

=====  ========  ==========  ===========  ===========  =======  =============  ========
depth  workload  cycles      lost, par0   lost, par1   windows  desc. / 1,000  deepest
=====  ========  ==========  ===========  ===========  =======  =============  ========
4      storm     80,000,000  23           23           42       999.99943      4
5      storm     80,000,000  1            0            1        999.99999      5
6      storm     80,000,000  0            0            0        1,000          5
8      storm     80,000,000  0            0            0        1,000          5
4      uniform   80,000,000  21           17           35       999.99953      4
5      uniform   80,000,000  1            1            2        999.99998      5
6      uniform   80,000,000  0            0            0        1,000          5
8      uniform   80,000,000  0            0            0        1,000          5
=====  ========  ==========  ===========  ===========  =======  =============  ========

The windows column counts windows with at least one lost edge, and the descriptor rate is the
accepted count of both ports over all windows. At depth 4 the worst window lost three edges in a row
(997 descriptors), and 39 of the 42 storm windows lost one. Depth 4 loses about one edge in 1.7 M
(storm) and 2.1 M (uniform) cycles. The two workloads agree within their counts, so the fire rate
does not move the loss rate noticeably.

Lost edges follow a queue reaching its depth. At depth 4 the queues rose to 4 on 43 (storm)
and 36 (uniform) occasions and lost 46 and 38 edges, and at depth 5 each rise to 5 lost one edge.

Occupancy distribution
----------------------

The counts below are over both ports, so a row covers 160,000 port windows of 1,000 cycles. A seed
gives the same traffic at depth 6 and 8 because neither queue ever reaches 6, so the depth-8 runs
repeat the depth-6 runs count for count and add no samples of their own.

Windows by the peak occupancy of their port:

=====  ========  =======  =======  =======  =======  =======  =======
depth  workload  peak 1   peak 2   peak 3   peak 4   peak 5   peak 6
=====  ========  =======  =======  =======  =======  =======  =======
4      storm     116,676  41,402   1,879    43       n/a      n/a
5      storm     116,720  41,346   1,896    37       1        n/a
6, 8   storm     116,717  41,349   1,896    37       1        0
4      uniform   117,440  40,772   1,752    36       n/a      n/a
5      uniform   117,455  40,766   1,744    33       2        n/a
6, 8   uniform   117,452  40,769   1,744    33       2        0
=====  ========  =======  =======  =======  =======  =======  =======

Rises into each occupancy:

=====  ========  ======  ======  ======  ======
depth  workload  into 3  into 4  into 5  into 6
=====  ========  ======  ======  ======  ======
4      storm     2,306   43      n/a     n/a
5      storm     2,332   41      1       n/a
6, 8   storm     2,332   41      1       0
4      uniform   2,097   36      n/a     n/a
5      uniform   2,090   45      2       n/a
6, 8   uniform   2,093   45      2       0
=====  ========  ======  ======  ======  ======

Half of all cycles are spent at occupancy 1, since the entry written at a par_clk edge leaves one or
two cycles later. Each further level is reached about 20 to 57 times less often than the one below
(from 3 to 4 by 57 in the storm and 47 in the uniform workload, from 4 to 5 by 41 and 22, which rests on
three events).

Margin at depth 6
~~~~~~~~~~~~~~~~~

At depth 6 no edge was lost in 160 million cycles of both workloads, and the deepest occupancy was 5,
reached three times. So one entry of margin was left, and it was nearly used. If the fall-off of 20 to
57 a level holds for one more level, a queue at depth 6 fills about once in 1 to 3 x 10^9 cycles, that
is about once every one to three seconds at full rate on both ports. This is an extrapolation from
three events and was not measured. What the runs show is weaker: with no loss in 160 M cycles, the 95%
upper bound is one lost edge in 53 M cycles. Depth 8 keeps three entries spare, and by the same fall-off
a loss there would take 10^11 to 10^13 cycles. Depth 5 fails the requirement in both workloads, and
depth 6 meets it in every run made.

Cost in synthesis
-----------------

``make synth`` of the same commit at depth 4 and 6 (flat, LVT at the slow corner, before scan):

===================================  ==========  ==========  =============
item                                 depth 4     depth 6     difference
===================================  ==========  ==========  =============
cells                                54,517      56,911      +2,394 (+4.4%)
flops                                9,242       9,878       +636
clock gates                          80          84          +4
area with the nine macros (um2)      18,418.71   18,744.11   +325.40 (+1.8%)
standard cells only (um2)            7,181.86    7,507.26    +325.40 (+4.5%)
===================================  ==========  ==========  =============

Each of the four added entries (two per port) costs about 600 cells and 81 um2, that is about 160
flops, a clock gate and its share of the wider read mux. The macros are 8 x 1,375.94 + 229.32 um2 in
Liberty.

RTL changes during the runs
---------------------------

The RTL of main changed while the runs went on, after commit ``474bdfc``: ``969229a`` (SWEEP_INTERVAL
saturation), ``b7ad861`` (a sweep visit waiting 16 cycles goes ahead of the pipelines, which can stall a
descriptor for a cycle), ``129e92b`` (clock gates of their own for the L3 and L4 bank and set bits) and
``0348290`` (``INTAKE_DEPTH`` 6 by default). As a cross-check we repeated seeds 1 to 8 at depth 4 and
6 on commit ``2362a76``:

=====  ========  ==========  ===========  ===========  ========
depth  workload  cycles      lost, par0   lost, par1   deepest
=====  ========  ==========  ===========  ===========  ========
4      storm     40,000,000  16           17           4
6      storm     40,000,000  0            0            5
4      uniform   40,000,000  13           10           4
6      uniform   40,000,000  0            0            5
=====  ========  ==========  ===========  ===========  ========

All 32 runs pass, and each matches the run of the same depth, workload and seed on ``474bdfc`` line for
line (every lost edge with its time, and every occupancy count). The changes therefore did not move a
single descriptor in these runs, and we expect the other figures to hold for ``2362a76`` (default depth
now 6) as well. Seeds 9 to 16, depths 5 and 8 and the synthesis were not repeated on it.

Commands
--------

The bench copy, its scripts and logs are in ``build/depthruns`` and are not part of the repository.

::

  git archive --prefix=src/ 474bdfc | tar -x -C build/depthruns
  python3 make_tb_long.py                 # bench copy with the dxlong test
  ./build_rtl.sh N                        # N = 4, 5, 6, 8, with the occupancy monitor bound in
  dN/bench +verilator+seed+S +test=dxlong +dx_mix=storm +dx_windows=5000 +period_ns=1
  dN/bench +verilator+seed+S +test=dxlong +dx_mix=uniform +dx_windows=5000 +period_ns=1
  python3 summarize.py
  make synth BUILD_DIR=build/depthruns/synthN INTAKE_DEPTH=N NUM_THREADS=1   # in the export, N = 4, 6

The cross-check used an export of ``2362a76`` in ``src3`` and ``SRC=src3 OUT=hN ./build_rtl2.sh N``.

Not run
-------

- Gate-level simulation at any depth. The lost edge of seed 2 on the synthesized netlist of the sign-off
  run was not repeated here.
- Synthesis at depth 5 and 8, and placement, timing and the outline at depth 6.
- More than 80 M cycles per depth and workload, so a loss rate at depth 6 below about one in 53 M cycles
  is not resolved either way.
- Traffic other than the two workloads, such as skewed hashing or a single hot bank.
