===============================
R22 Release 1.5, First Attempt
===============================

R22 is ``make signoff`` on a fresh clone of commit 9907724, into an empty
build folder, with HOME set to an empty folder and no environment beyond
PATH. It checked the free disk (71G against the 40G that the recipe asks),
rebuilt both levels of release 1.2, release 1.3's ECO of the top and the
spare stages of release 1.4, made release 1.5's metal-only change, and
signed off the slice with spares and the changed top with the release bars:

::

    SIGNOFF PASS miu_slice_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS jubbah_miu_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures equal R21's to the last digit (setup +79.065 ps, hold +5.257 ps,
78 nets rerouted, 117.546 mW). The project's checks on the two databases
passed, the final-netlist runs among them:

::

    GATESIM PASS: 17 runs of jubbah_miu_tb on the final netlists
    MISSES PASS: 5057 misses in 16 runs, 759 within a window after a reset edge, 10 at synchronizer first stages, 4288 at tied spare registers at the start

It then stopped at 23:05, 73 minutes in, in the failing cases of the flat
timing check:

::

    ! python3 scripts/flat_timing.py ... --top miu_slice ... > build/checks/faults/flat_period.log
    grep "setup slack -" build/checks/faults/flat_period.log
    make[2]: *** [scripts/checks.mk:183: check-flat-timing-fail] Error 1

The slice timed at 600 ps failed as it must, but on the wrong message. The
release checks passed the list of the used spare registers to make on the
command line as ``FLAT_LEAF_REGISTERS``, the name that the flat timing
script reads from its environment, and make hands a command-line variable
to every recipe. The slice's failing-case runs therefore looked for the two
spare registers, which the slice lacks, and stopped before they timed it.
The development run of the same checks (R21) had been given the variables
by hand and passed. Commit ff50be0 names the make variable apart
(``FLAT_LEAF_CELLS``), so that only the top's run gets the list, and R23
ran ``make signoff`` again on it from a new clone. The hand-off, the spare,
layer and prediction checks after it did not run in R22.
