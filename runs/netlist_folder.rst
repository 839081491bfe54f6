.. ==========================================================================
.. netlist_folder.rst : one netlist for one commit in any checkout
.. ==========================================================================

==========================================
Synthesis that follows the checkout folder
==========================================

1 The fault
===========

One commit gave different netlists in different checkout folders and at
different Yosys log levels (the run 11 record, section 2, and the run 12
record, section 3). Every synthesis below was made from commit 25cb468,
whose RTL, synthesis script, settings and constraints are those of release
1.1 (15a32ae), or from the fix that follows it. Each ran alone on one core.

2 Cause
=======

The synthesis step was run again outside make, on one checkpoint of a
single checkout, with the environment that ``make synth`` gives Yosys and
one change at a time. The following table gives the netlists. Runs that
differ in nothing repeat exactly, and so do runs with a short variable
added. A variable of 1,000 characters, or the full log in place of the
flow's ``-v 3``, moves the netlist by about 500 cells. Yosys's ``-M``
option, which moves every allocated address slightly, gives a new netlist
on each run.

==========================================  ======  ====================
Synthesis step, one checkpoint              Cells   synth.v SHA-256
==========================================  ======  ====================
as ``make synth`` runs it                   61,776  bcf307255d4421d0...
the same, again                             61,776  bcf307255d4421d0...
a variable of 7 characters added            61,776  bcf307255d4421d0...
a variable of 1,000 characters added        62,273  c7b6798fd8346eb2...
full log (no ``-v 3``)                      62,273  c7b6798fd8346eb2...
NUM_CORES and THREADS at 15                 61,776  bcf307255d4421d0...
``-M``, first run                           61,985  1d1246cf55f36cb5...
``-M``, second run                          62,063  e48c59dc742bc458...
==========================================  ======  ====================

The design was then written with ``write_rtlil`` after every command of
the script, with ``synth -run`` expanded into its commands. Between the
plain run and a run with 2,000 more characters of environment, and
between the plain run and a run with the full log, every dump up to
``memory_map`` is the same byte for byte. The first difference is the
dump after the first ``splitnets``, which holds the same lines in another
order. The cell and wire names first differ after ``techmap``, whose new
cells are numbered in the order in which it meets them, and ABC then maps
a differently ordered input to a different netlist. Three runs with
``-M`` also agree up to ``memory_map`` and first differ after the first
``splitnets``, in order only.

``splitnets`` therefore replaces the wires that it splits in the order of
their addresses. Addresses keep their order under address randomization,
which is why one folder repeats its netlist, but the order moves when the
sizes of earlier allocations change. Those sizes follow the length of the
environment, which the Tcl interpreter reads into its ``env`` array, the
log level, and the checkpoint's source attributes.
Each attribute gives its file by the path from the ORFS folder (for
example ``../../../var/cache/<checkout>/rtl/ccp_bank.sv:457.21-457.56``),
so the checkout's path reaches the netlist twice, in the heap and in the
text of every ``src`` attribute of synth.v. The reading step before it
(slang, ``hierarchy`` and ``opt_clean``) wrote the same checkpoint in
three runs with ``-M`` and one with the full log.

3 Fix
=====

The synthesis script now runs ``sort`` after each of its three
``splitnets`` commands, which puts wires and cells in name order. It also
cuts every source path in the checkpoint to ``rtl/`` before reading it,
so that the ``src`` attributes of synth.v hold no folder. With the fix,
the dumps after every command were the same byte for byte in six runs:
the plain run, 2,000 more characters of environment, the full log, and
three runs with ``-M``.

The script stops when the cut checkpoint still holds the checkout's path,
so that a change in how the reader writes its paths cannot bring the
folder back unseen. tests/cases/synth_uncut_sources.tcl, applied through
``SYNTH_PATCH``, puts the uncut text back, and ``make synth`` then ended
with exit status 2 on this line:

.. code-block:: text

   ERROR: TCL interpreter returned an error: synth: the checkpoint still
   names the checkout folder var/cache/ccp_build/s19/main after the source
   paths were cut

4 Netlists before and after
===========================

Every row of the following table is ``make synth`` in a fresh clone with
an empty HOME. The folder is given by the length of its path. The full
log is ``make synth YOSYS_FLAGS=``.

==========  =======  =====  =======  ======  ====================
Commit      Folder   Log    Threads  Cells   synth.v SHA-256
==========  =======  =====  =======  ======  ====================
25cb468     27       flow   6        61,317  34b77a613b3080ff...
25cb468     28       flow   6        61,772  8e7014b9f03f3949...
25cb468     28       full   6        61,165  9e88de06faed66ed...
25cb468     41       flow   6        61,587  5387a4dc8cc0f02b...
25cb468     41       full   6        61,587  dd08e2e7f38efebb...
fix         28       flow   6        62,728  ca050f2c08afc816...
fix         28       full   6        62,728  ca050f2c08afc816...
fix         41       flow   6        62,728  ca050f2c08afc816...
fix         41       full   15       62,728  ca050f2c08afc816...
fix         80       flow   15       62,728  ca050f2c08afc816...
==========  =======  =====  =======  ======  ====================

Apart from their ``src`` attributes, the two netlists of 25cb468 at 41
characters are the same as release 1.1's (run 14), whose folder path is
also 41 characters long. The netlist of the fix has the same lines as the fixed
script gives on the uncut checkpoint, apart from the ``src`` attributes.

5 What changed in the netlist
=============================

The netlist of the fix has 11,741 flip-flops, as before, each named after
an RTL register bit with the suffix ``_reg``. In bank 0, two of them now
carry the name of their twin register (the run 11 record, section 2):
``queue_free[0]`` in place of ``queue_count[0]``, and ``s3_row[36]`` in
place of ``s3_cut_low[0]``. Banks 1 to 3 keep the names of release 1.1.
The 62,728 cells lie within the range that the folder, the environment
and the log level gave before, from 61,165 to 62,919 cells (the last with
source paths cut, in the run 12 record, section 3).

6 The netlist of a 22-character folder
======================================

A netlist of 62,261 cells came from 15a32ae in a folder whose path is 22
characters long. Its exact bytes can be made again only in a folder of
that same path, since the path is written into every ``src`` attribute,
and only with an environment whose strings have the lengths that the
first run had, HOME and the make command line included. Nine syntheses of
15a32ae in other folders of 22 characters, all with the flow's log, gave
the following counts, and none gave 62,261.

===============================================  =======  ======
HOME                                             THREADS  Cells
===============================================  =======  ======
27 characters, a folder beside the checkout      6        62,273
27 characters, a folder beside the checkout      default  62,273
27 characters, a folder beside the checkout      6 (env)  62,273
22 characters, a folder beside the checkout      6        62,273
13 characters                                    6        62,407
8 characters                                     6        62,191
empty string                                     6        62,191
empty string                                     default  62,191
unset                                            6        62,110
===============================================  =======  ======

"6 (env)" gives THREADS in the environment instead of on the command
line.

7 Not done
==========

No stage after synthesis ran on the new netlist, and no sign-off check
read it. The ``rtl`` check must show that the two renamed flip-flops of
section 5 still match the RTL. The fix was not run on the CI machine.
