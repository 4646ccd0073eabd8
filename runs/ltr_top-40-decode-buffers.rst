..
   ==========================================================================
   ltr_top-40-decode-buffers.rst : the decode's placement buffers kept
   ==========================================================================

=====================================================================
Runs ltr_top-39 and ltr_top-40: the APB decode at 909 ps
=====================================================================

Run ltr_top-31 proposed to keep the buffers that placement puts on the
APB address decode, so that the repairs after the tree and at global
route could size the decode's cells but not buffer it anew. The decode
was the top's worst path at 1.0 GHz (6.0 ps at SS in release 1.6.1) and
fails by 84.9 ps when release 1.6.1's layout is timed at 909 ps. The
proposal was built on the release RTL at the 1.1 GHz grade and compared
with the same flow without it.

Run ltr_top-39 is the top of commit ``c58a5f8`` built at 909 ps on the
first partition of that grade (run ltr_cluster-31), with the RTL of release
1.6.1. Run ltr_top-40 is the same build with the change in
``tests/cases/ltr_top_decode_keep.patch`` applied to the placement script.
After placement's repair it finds the 32 worst paths from
``u_apb_bridge.access_addr`` to ``u_registers.response_data`` and marks the
157 buffers and inverters that placement put on them, and their nets,
as not to be touched. Both runs share the partition views, the netlist and
the placement up to that point.

1. Setup at SS after each stage
===============================

The flow's own slack after each stage is given below in ps (placement on
estimated wires, later stages on the flow's extraction).

=========  =================  ======================
Stage      ltr_top-39         ltr_top-40, buffers
                              kept
=========  =================  ======================
place      -15.0              -15.0
cts        -12.7              -12.7
grt        -21.8              -108.7
route      -14.0              -66.3
eco        11.4               -66.0
final      10.7               -66.8
=========  =================  ======================

With the buffers kept, the repair at global route has only sizing left on
the decode, and the path ends 77.5 ps worse than without. Run
ltr_top-39's repairs rebuffer the decode after the tree and at global
route, and the final repair on the extracted layout lifts it from -14.0
to 11.4 ps. Sign-off timed run ltr_top-39 at 909 ps with 14.1 ps of setup
at SS on the decode (``access_addr[11]`` to ``response_data[4]``) and
15.2 ps on the SRAM read path to ``u_result_store.read_data[52]``.

2. Result
=========

The proposal is rejected: it costs the decode 77.5 ps at 909 ps. The
decode is long in logic, and the repairs depend on rebuffering it late, on
wires that exist only then. At 909 ps the decode passes only on the final
repair, which is the pattern that a path exposed to every change of the
tree shows. The 1.1 GHz grade therefore takes the decode out of one cycle
by an RTL stage instead (Kapiti-LTR floorplan and timing plan, section
12).

3. Not checked
==============

Run ltr_top-40 had no sign-off run, and its figures are the flow's. Run
ltr_top-39's sign-off run covered timing, clocks, electrical, constraints
and exceptions only. Its power and IR drop did not run, because the
workload failed on the final netlist at 0.909 ns: the bench's 1 ps time
step gives clk_core a period of 0.910 ns against the fclk_rx sources'
0.909 ns, and cluster 3's PHY model lost its place at word 966. Run again
by hand on the same netlist at 0.910 ns, which gives every clock that
period, the workload passed. The grade's workload now runs at 0.910 ns.
