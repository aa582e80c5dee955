limits-1: the limits and documents after release 4.1
====================================================

Release 4.1's design, layout and sign-off figures stay as run record release-13 gives them. This record holds what
changed afterwards in the limits and in the documents, and the runs made for it.

Planned size (size-1)
---------------------

The limits of both grades planned 62,000 cells, twice the requirements' "about 31,000 cells", and sign-off's size
check allows 1.5 times the planned cells, so it accepted a synthesized netlist of up to 93,000 cells. Both limits
files now plan 31,000 cells, and the bar is 46,500. ``signoff lock`` passes with the new files.

size-1 ran sign-off's size check alone at both grades, each with its own output folder, on the netlist that
``make synth`` builds from the RTL of release 4.1 (unchanged since commit 89a5c00; netlist sha256 97bb263f1d85...)::

  signoff run signoff/hre.toml --only size --out ...        signoff 1.6d
  PASS  size         2 of 2 items passed, 5 s
        mapped: 0 cell types with no Liberty and no [[macro]] entry
        cells:  39892 cells (at most 46500), buffers and ties aside; 31000 planned
  figures: synth_cells=41085

  signoff run signoff/hre_150.toml --only size --out ...    signoff 1.6d
  PASS  size         2 of 2 items passed, 6 s
        (the same two items and figure)

The netlist has 41,085 cells, the figure in the sign-off record (``runs/signoff.csv``), and 39,892 of them count
against the bar, 6,608 below it. Nothing in the design changes. The other checks of sign-off were not run again with
the new limits files: the cell plan is the only line that changed in them, and the limits help of ``signoff`` 1.6d
names it only in the size bar.
