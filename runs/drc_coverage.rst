DRC windows at release
======================

The drc check of the sign-off command runs the deck on a sample of the die's 10 um windows: 44 of the
220 windows of this die in each run. ``--seed`` draws another sample. To check more of the die, the
check was run again on the release build of commit 38bac43 with seeds 1 to 7, each with its own
``--out`` and three cores:

.. code-block:: text

   signoff run signoff/echizen_pip.toml --only drc --seed N -j 3 --out build/drc_seedN

=============  ==========  ==========  ======================  ========
run            windows     violations  markers in stock rules  time
=============  ==========  ==========  ======================  ========
whole run      44 of 220   0           30,520                  (in run)
release run    44 of 220   0           30,520                  (in run)
seed 1         44 of 220   0           29,011                  504 s
seed 2         44 of 220   0           29,183                  538 s
seed 3         44 of 220   0           29,707                  506 s
seed 4         44 of 220   0           31,529                  522 s
seed 5         44 of 220   0           32,033                  473 s
seed 6         44 of 220   0           30,578                  484 s
seed 7         44 of 220   0           29,661                  492 s
=============  ==========  ==========  ======================  ========

Every run passed with no violation. The whole run and the release run used the default seed and
found the same markers, so they count as one draw. The other seven draws found different counts
of markers in the rules that stock blocks break, so they checked other windows. Together the eight
draws ran the deck on 352 windows.

The check does not say which windows it drew. Its report gives only the count, and its window
files are numbered in the order drawn, without a place on the die. How many of the 220 windows
were checked at least once can therefore not be read from the reports, and it is not claimed here
that every window was checked. A listing of the drawn windows in the check's report would settle
it.

1.2 GHz grade
-------------

The 1.2 GHz grade's build of commit 9624f9d (the working checkout's ``build/flow_1200``, whose
final DEF equals the clean-checkout build's byte for byte, and whose GDS was merged in its own run) was checked the same way with
seeds 1 to 3, each with three cores:

.. code-block:: text

   signoff run signoff/echizen_pip_1200.toml --only drc --seed N -j 3 --out build/drc1200_seedN

=============  ==========  ==========  ======================  ========
run            windows     violations  markers in stock rules  time
=============  ==========  ==========  ======================  ========
whole run      44 of 220   0           30,474                  (in run)
release run    44 of 220   0           30,474                  (in run)
seed 1         44 of 220   0           29,168                  492 s
seed 2         44 of 220   0           29,350                  547 s
seed 3         44 of 220   0           29,658                  577 s
=============  ==========  ==========  ======================  ========

Every run passed with no violation, in four distinct draws. What is said above of the windows
that the draws covered holds here too.
