Release 1.1 ECO
===============

Release 1.1 was a functional ECO on release 1.0's routed block, and its RTL
and testbench changes are now part of ``rtl/`` and ``tb/``. The files below
built it and no longer take part in the build or in CI. They run as they
stand at commit b65f388, where the Makefile includes them (``make signoff``
there rebuilds release 1.0 and then the ECO).

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/window_idle.patch``, ``eco/window_reset_run.patch``
     - the RTL change and the testbench run window_reset, applied to copies of release 1.0's sources
   * - ``flow/eco1.mk``, ``flow/eco1_diff.py``, ``flow/eco1_patch.tcl``, ``flow/eco1_repair.tcl``, ``flow/eco1_route.tcl``
     - the ECO stages on release 1.0's final database
   * - ``checks/eco1.mk``
     - the project's checks on the ECO's layout and patched sources
   * - ``signoff/dpd_eco1.toml``
     - sign-off of the ECO, with its frozen table and goals
   * - ``views/release-1.1``
     - the LEF and Liberty views of record of release 1.1
