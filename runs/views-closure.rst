views-closure: hand-off views of the closure database read back
=================================================================

The committed abstract and Liberty views (``views/``) were written with ``make
views`` from the final database of run closure (commit 4bc3d37), in 4 min 7 s with
three sessions at a time, and ``make update-views`` copied them into place.
``make compare-views`` read them back against the same database in the way that
views-first-pass describes (``views-closure/compare.txt``). All nine sessions
passed: the abstract against the frozen outline, the pin sides, layers and shapes;
both SDCs read alone with ``check_setup`` clean; and every setup, hold,
clock-to-output and clock-tree arc of the six Liberty views within 1 ps or 0.5% of
the block's own nominal timing at the view's corner. The comparison ran on views
whose header still carried a digest of the database. The header now names the
database only, so that a rebuild of the same layout writes the same files, and the
committed files differ from the compared ones in that line alone.

``signoff run signoff/psc.toml --only rebuilt`` then held the seven committed views
equal to the rebuilt ones (7 of 7 items pass).
