ci-4: the bench's tests as separate functions
=============================================

ci-3 left CI above its aim by the compile of one C++ file of the mutant model,
Vbench_soroti_tb__0.cpp (11 MB). That file holds one function: the coroutine that Verilator makes
of the bench's main initial block (``_eval_initial__TOP__soroti_tb__Vtiming__2__2``, 131,787 of
the file's 132,539 lines). None of it is RTL, and the design's logic goes to files of 1.1 MB or
less. Verilator inlines a task at every call, and the block calls all ten tests from one case
statement, so the coroutine holds every test with every task below it. The JTAG driver's step is
inlined at 403 places, push_packet at 191 and write_register at 163, and each call through
``ON_STATION`` once for each of the four stations. Verilator also unrolls write_setup's loops of
8 and 64 register writes in each of its 22 calls, which gives most of the length: with
``--unroll-count 4`` the block is 51,922 lines.

g++ time grows much faster than the function. With one test left in the case statement, the
block is 35,885 lines for test_config and 5,511 for test_workload, and its file compiles in 24 s
and 4 s. The whole block took 7 min 20 s in a mutants run on this machine and 24 minutes in ci-3.

No Verilator setting that a file in the bench's list can carry helped. A control file with
``no_inline -task`` stops Verilator 5.046::

   %Error-UNSUPPORTED: ...: Unsupported: no_inline for tasks

and the ``no_inline_task`` comment on the test tasks fails with IMPURE, because they use the bench
package's variables.

Fix: each test is called in a fork of its own (``fork test_config(); join``), which Verilator
emits as a separate coroutine. The largest is now test_config's, 34,732 lines in a 3.1 MB file.
The metal-only change's bench patch gets the same form for its flag test.

Both runs below are ``signoff run signoff/soroti.toml -j 6 --only lock,design,bench,mutants,coverage``
at nice 10 on this machine, beside a layout run of another checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Wall time
     - 1,630 s
     - 364 s
   * - bench check
     - 980 s
     - 127 s
   * - coverage check
     - 982 s
     - 133 s
   * - mutants check
     - 1,629 s
     - 364 s
   * - Largest C++ function
     - 131,787 lines
     - 34,732 lines
   * - Largest C++ file
     - 11.1 MB
     - 3.1 MB
   * - Mutants caught
     - 29 of 30, control 18 of 20
     - 29 of 30, control 18 of 20

mutants.csv is the same byte for byte, with every mutant caught by the same run. The bench runs
print the same lines apart from the line number of ``$finish`` and Verilator's timing, the
coverage check leaves out the same points, and the figures are unchanged (underruns 0,
bd_latency_cycles 6). The change's bench was built on its patched RTL in 40 s, and its eleven runs
pass.

The flow through global placement with its early sign-off and floorplan checks (``make ci-flow
NUM_THREADS=4``) took 696 s on the same machine, so it now sets CI's time. CI's own command at 12
sign-off threads was not run, nor the change's sign-off.
