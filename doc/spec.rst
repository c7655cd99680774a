================================================================================
WDEC specification
================================================================================

.. Design, partitions, pipeline, clocks and floorplan of the weight decoder

4. Partitions
=============

The design has three levels. Every partition boundary is registered on both
sides. The top level ``wdec`` holds the ingress, the code skew, the stall
broadcast, the register port and the reset synchronizers. It instantiates four
stage partitions ``u_stage0`` to ``u_stage3`` (module ``wdec_stage``) and one
scale partition ``u_scale`` (module ``wdec_scale``), with no parameter
override.

4.1 Stage partition
-------------------

The ports of ``wdec_stage`` are listed in the table below. Every input is
registered on entry and every output is driven by a register.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronized core reset from the top, active low
   * - ``stall``
     - in
     - Pipeline hold from the top's stall register
   * - ``code_valid``
     - in
     - One vector per lane is issued in this cycle
   * - ``code[31:0]``
     - in
     - Lane l code at [8l+7:8l]
   * - ``wr_en``
     - in
     - Codebook write
   * - ``wr_addr[7:0]``
     - in
     - Codebook entry
   * - ``wr_data[127:0]``
     - in
     - Centroid, value w at [16w+15:16w]
   * - ``sum_in[511:0]``
     - in
     - Partial sum from the previous stage, lane l at [128l+127:128l]
   * - ``sum_out[511:0]``
     - out
     - Partial sum including this stage
   * - ``sum_valid``
     - out
     - ``sum_out`` holds a new vector set
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[1:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - Scan chain outputs

The stage pipeline is listed in the table below, counted from edge E at which
the stage's code register captures ``code`` and ``code_valid``. ``sum_in``
must hold the partial sum of the same vectors in the cycle before edge E + 2.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register
   * - E
     - Code register and valid (SRAM address); write register
   * - E + 1
     - SRAM read
   * - E + 2
     - SRAM data register and partial-sum input register
   * - E + 3
     - Adder middle register
   * - E + 4
     - Adder result register, driving ``sum_out`` and ``sum_valid``

A codebook write is captured in the write register at one edge and written to
all four replicas at the next. The top never sends a write to a stage in a
cycle in which that stage's SRAMs would read.

While the registered ``stall`` is high, every pipeline register and every SRAM
clock of the partition holds. The write register and the SRAM write hold with
them.

4.2 Scale partition
-------------------

The ports of ``wdec_scale`` are listed in the table below. Every input except
``me_ready`` is registered on entry, and every output is driven by a register.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronized core reset from the top, active low
   * - ``stall``
     - in
     - Pipeline hold from the top's stall register
   * - ``sum_valid``
     - in
     - ``sum_in`` holds a new vector set
   * - ``sum_in[511:0]``
     - in
     - Final partial sum from stage 3
   * - ``scale[7:0]``
     - in
     - E4M3 group scale of the vectors in ``sum_in``, in the same cycle
   * - ``stall_req``
     - out
     - Request to hold the pipeline
   * - ``me_valid``
     - out
     - Output beat valid
   * - ``me_ready``
     - in
     - Output beat taken, not registered on entry
   * - ``me_data[511:0]``
     - out
     - Output beat
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[1:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - Scan chain outputs

The scale pipeline is an input register (sum, scale and valid), a product
register, a rounded-result register and the output register. The output
register takes a new beat when it is empty or ``me_ready`` is high. It takes
the head of an eight-entry FIFO, or the rounded result while the FIFO is
empty. A rounded result that the output register does not take is written to
the FIFO.

``stall_req`` is a register. It is set while the FIFO holds any entry or the
output register holds a beat that ``me_ready`` refused, and it is cleared only
when the FIFO is empty. The top registers it once (``stall_mid``) and every
partition registers ``stall`` again on entry, so that every pipeline register
holds from the third edge after the refusal. At most four beats enter the FIFO
after a refusal.

``me_ready`` reaches only the output stage: the output register's clock gates,
each of at most 16 flip-flops, and the FIFO pointers and the stall request.

4.3 Top level
-------------

Stage k receives its codes 3k cycles after stage 0, from the code skew, so
that they meet that stage's partial sum. Stage 0's ``sum_in`` is tied to -0
(0x8000) in every value. The group scale travels through its own skew line
and reaches ``u_scale`` together with stage 3's ``sum_out``.

The stall register ``stall_mid`` is placed near the middle of the die. It
drives ``stall`` of every partition and the stall input of the ingress issue
logic, which registers it again on entry like the partitions.
