Releases 3.1, 4.1 and 5.1
=========================

Releases 3.1, 4.1 and 5.1 are the compact, four-macro and power-recovery
derivatives of the 1.2 GHz grade laid out afresh from version 0x04, runs c3,
w3 and l6 (``version_04.rst``), and release 5.1's layout is signed off at
1.1 GHz as well. Releases 1.0, 1.1, 2.1 and 2.2 are not changed and rebuild
byte for byte.

The release run is ``make signoff SIGNOFF_OPTIONS=--release`` in one clone
beside the project, made at the release commit with an empty build folder,
after ``make ci`` in the same clone. This record holds its results once it
has ended.
