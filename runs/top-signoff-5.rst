===============================================
Top sign-off run in the first make run, cut off
===============================================

``signoff run signoff/tva.toml -j 8``, started by ``make -k signoff
TOP_LATE_CORES=12 SIGNOFF_JOBS=8`` at commit 6dc8768 on the final
database of run top-eco-8, after ``scripts/power_sources.py`` had written
1,193 feed points. About ten minutes in, every check that had ended had
passed, among them slack (36 of 36), lvs, macros, gatesim and routing;
rtl, ir, mutants and drc were still running. The machine was then shut
down, the run and the rest of the make run died with it, and the build
folder was lost. The run gave no verdict and no figure is taken from it.
The same make run was started again on a new machine from an empty build
folder: runs tile-signoff-5 and top-signoff-6.
