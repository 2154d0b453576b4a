Metal-only changes kept out of the build
========================================

``fic_top_1_3/`` is the metal-only change of release 1.3 on the top: the
change file, its RTL patch, the checksum of the base it was made on, its
make rules and the planted clock wire of its held-net test. Release 1.4
lays the top out again from RTL that holds the change, so these files are
no longer read by make or CI. They run as they stand at commit e84c362,
where the rules were included from ``flow/`` and the test file lay in
``tests/cases/``.
