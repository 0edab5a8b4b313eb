CI run at commit 37551e4
========================

We ran ``.ci/run`` on a fresh clone of commit 37551e4 with an empty HOME and
FLOW_HOME unset, with other runs sharing the machine. This was the first run
of both levels from one committed revision after the lane instances were
renamed ``u_lane0`` to ``u_lane7`` and the drain part select was rewritten,
so its figures replace the earlier ones in the README.

==================  ==========  =====================================
step                time (s)    result
==================  ==========  =====================================
model               1           pass
cases               14          pass
xcheck              1           pass
bench, top          34          pass
bench, lane         34          pass
mutants             633         pass
lane to gpl         235         pass
early, lane         55          pass
lane place, views   66          pass
top place           718         pass
top targets         8           pass
early, top          15          fail
==================  ==========  =====================================

The top's early run stopped on its first item::

   error run: a macro's lib has no entry for TT, typical or typical

The lane's hand-off views were written for SS and FF only, and the top's
sign-off has a typical corner. The lane flow now writes a TT view as well,
and the early run on the same placed top then passed sdc (21 items),
constrained (19) and exceptions (3) in 115 s.

Placed timing at SS, ideal clocks, placement parasitics (estimates):

========  ========  ========  =========  ======================================
level     WNS (ps)  TNS (ps)  hold (ps)  worst endpoint
========  ========  ========  =========  ======================================
lane      -5.3      -11.4     +22.3      MAC column, multiply stage
top       -12.5     -12.7     +18.1      u_merge_fifo.out_data[477]
========  ========  ========  =========  ======================================

Both are within 5% of the 1,111 ps period (55.6 ps). At the top the
opcode-to-ready path (``cmd_ready``) has +3.0 ps. The merge FIFO's read
select, which drives about 1,500 loads, is the path to watch after the
clock tree. Synthesis gave 17,861 cells for the lane and 33,620 for the top.
