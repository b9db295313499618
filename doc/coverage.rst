Line coverage
=============

We measure which lines of the RTL the testbenches run with Verilator's line coverage. Every Verilator testbench is
built with ``--coverage-line``, its counters are written when the simulation ends, and ``verilator_coverage`` merges
the counts and annotates the sources. Only lines under ``rtl/`` count. Testbench code, the ECP5 simulation models in
``sim/`` and the copies of the RTL with planted faults are left out.

Running it
----------

``make coverage`` runs ``scripts/coverage.py``, which prints the figure, writes the report and fails below 90% or
when a testbench fails or writes no coverage. The script copies ``rtl``, ``tb``, ``sim``, ``sw`` and ``tests`` into
``build/coverage/tree`` and runs each testbench's own make target there, so its builds never disturb the usual
build folders. The options are:

.. table:: Options of scripts/coverage.py

   ===================  ===============================================================================================
   Option               Effect
   ===================  ===============================================================================================
   ``--form ci``        The CI target of every testbench (the default, 10 to 25 minutes on three cores).
   ``--form full``      The CI targets, and the longer ones where a testbench has them: every top-level scenario,
                        the lane's 1 MB objects and the full match finder and XXH64 vectors.
   ``--only NAME ...``  These testbenches alone. The figure then counts only what they run.
   ``--revision REV``   Measure a commit instead of the working tree (``git archive``).
   ``--reuse``          Merge the coverage files of the last run again without running anything.
   ===================  ===============================================================================================

The results are in ``build/coverage``: ``report.txt`` with the figure, a line per file and the lines not covered,
``annotated/`` with every RTL file and the count of each line, and ``logs/`` with each testbench's output.

How the counts are taken
~~~~~~~~~~~~~~~~~~~~~~~~

Each testbench Makefile has a ``COVERAGE`` variable. ``make COVERAGE=1`` adds ``--coverage-line`` to every
Verilator call of that testbench, including the calls inside its ``run.sh``, through ``VERILATOR_TEST_FLAGS``. The
``verilator`` wrapper script appends that variable to its arguments. The variable is meant for Verilator's own test
suite, so a later Verilator may drop it, and the script then fails because no coverage is written. A build that is
already up to date is not rebuilt when ``COVERAGE`` changes, so remove the testbench's build folder first when
using it by hand.

The script adds a Verilator configuration file that turns coverage off for everything under ``tb/`` and ``sim/``,
so only the RTL is instrumented. Verilator 5.046 writes C++ that does not compile for some fork blocks of the
control plane testbench (``tb/registers``) when the testbench itself carries coverage, so ``make COVERAGE=1`` by
hand fails there.

Most testbenches have their own C++ main, which never writes the counters. The script therefore compiles a small
hook into every build. It writes the counters to a file of its own when the model's symbol table is deleted, which
every model goes through at the end of a run, and then keeps the table so that the counters stay valid. A run that
ends through ``exit`` without deleting its model (a failing run) writes nothing.

Verilator keeps one count per instance, and its annotation marks a line as missed when any instance missed it. We
drop the hierarchy before annotating, so a line counts as covered when any instance in any testbench ran it. The
three lanes are run alike, so this hides little. To catch code that no testbench builds, the script also elaborates
every top module of ``rtl/`` with ``--coverage-line`` and adds each coverage point at a count of zero.

A line is coverable when a line or branch point spans it, and covered when no point that spans it has a count of
zero (``verilator_coverage`` marks the others with ``%``). Continuous assignments carry no point in Verilator, so a
file of wiring only, such as ``slice_top.sv``, has no coverable line.

What is not measured
~~~~~~~~~~~~~~~~~~~~

- The four-state run in Icarus gives no coverage. It runs on the netlist that yosys writes back, not on the RTL.
- The rate testbench is left out. It runs the same lanes and core as the core and top-level testbenches, takes four
  cores, and records the git state of its checkout, which the copy does not have.
- The netlist testbench is left out, because it simulates the synthesized netlist rather than the RTL.
- Expressions, toggles and FSM arcs are not measured, only lines.

Results
-------

The release run of commit 36e55ce (``runs/2026-12-22-release-36e55ce.md``) counted 4,227 of 4,241 lines, 99.7%,
in its ``coverage-full`` part, with every testbench of the form passing, and missed the fourteen lines listed below.
The release run of commit 2aacbdc had counted 4,222 of 4,236 lines, ``make coverage-full`` on commit 648a832 4,152 of
4,167, the release 1.1 run 4,133 of 4,148, and release 1.0's 3,969 of 3,985.

The folder table below is older. It comes from ``scripts/coverage.py --form full`` on a working tree based on commit
5e46aac, before repeat-table mode, when the top-level testbench still failed its ``slip`` scenario (its coverage counts
all the same).

.. table:: Line coverage by RTL folder, full form, commit 5e46aac

   ===============  =======  ===========  ========
   Folder           Covered  Coverable    Coverage
   ===============  =======  ===========  ========
   ``rtl/common``   160      160          100.0%
   ``rtl/core``     573      576          99.5%
   ``rtl/golden``   18       18           100.0%
   ``rtl/lane``     2,247    2,256        99.6%
   ``rtl/link``     527      531          99.2%
   ``rtl/top``      402      402          100.0%
   All              3,927    3,943        99.6%
   ===============  =======  ===========  ========

The CI form (``make coverage``), run on the same working tree a little later, gave 99.3% (3,926 of 3,952 lines) and
passed. It missed the sixteen lines of that full run and ten more that only the full form's scenarios reach: seven lines of
``clock_reset.sv`` for a loss of lock in the start sequence, two of ``core_dispatch.sv`` for DATA before the grant and
one of ``rx_training.sv`` for a failed bit-slip search. It took 22 minutes on a machine shared with other runs, the
top-level testbench 7 minutes of it. The CI form at commit ea4d225, before the register and reset changes, gave
99.3% (3,826 of 3,852 lines).

The top-level scenarios ``data_before_grant``, ``lock_loss_in_start`` and ``slip_in_training`` were written to reach
lines that the earlier scenarios missed: DATA before a lane's full grant in the dispatcher, a loss of PLL lock
during the transmit edge clock start sequence, and a bit-slip search that fails in training.

Lines not covered
-----------------

Fourteen lines were not run in the full form of the release run of commit 36e55ce. Only the two training restarts
can be reached from the pins as the RTL stands.

.. list-table:: Lines not covered, full form, commit 36e55ce
   :header-rows: 1
   :widths: 35 65

   * - Lines
     - Why they are not covered
   * - ``backend_sequencer.sv:206``, ``core_dispatch.sv:446``, ``core_merger.sv:300``, ``emit_block.sv:223, 245``,
       ``table_builder.sv:310, 311``, ``xxh64.sv:615, 616``
     - ``default`` arms for values that their ``case`` expressions never take.
   * - ``link_pkg.sv:26``, ``ring_pkg.sv:28``
     - Package functions used only for constants, so they run at elaboration and never in simulation.
   * - ``core_dispatch.sv:437``
     - A header with payload that is not ignored and is neither OPEN nor DATA on lanes 0 to 2. The receiver declares
       a framing error for every such header, so none reaches the dispatcher.
   * - ``rx_training.sv:437, 443``
     - Training starts again when no TRAIN header follows the word alignment within 17 words, or when a word of the
       confirming packet does not fit. Both need a slip of the host's pattern inside that 0.14 us window, which
       ``slip_in_training`` does not hit when timed from the pins.

The receiver's cause for a TRAIN packet after numbered packets, found at its CRC word, was listed here before. The
host-link testbench now reaches it with a TRAIN that follows the first numbered packet's CRC word straight away, the
only case in which the header check lets such a TRAIN pass.

The line numbers are those of the measured copy, so they move as the RTL changes. ``build/coverage/report.txt``
lists the lines of the latest run.
