views-1: hand-off views of the signoff-3 layout
===============================================

``make views`` was run at commit 2873ac8 on the layout of `signoff-3
<signoff-3.rst>`_, after a first try at e4f643a stopped in the view script
(``can't read "corner"``: the flow's Liberty reader unsets a variable of that
name). It wrote to ``build/views/``, which is not committed::

   baffin_jnd.gds  baffin_jnd.lef  baffin_jnd.spef  baffin_jnd.v
   baffin_jnd_slow.lib  baffin_jnd_fast.lib  baffin_jnd_func.sdc  baffin_jnd_shift.sdc

Each Liberty view was written in a session with its corner alone. The clock to
``res_valid`` at the smallest load and input slew reads 476.4 ps in the slow
view and 268.2 ps in the fast view, so the fast view does not carry the slow
corner's delays. Both views have 307 pins.

The ``final`` step that the target depends on merged the GDS again from the
same final DEF before the views were copied. No check was run on the views
beyond reading those two figures.
