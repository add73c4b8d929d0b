==========================================
Clock trees: axi_clk delay chain at the FF
==========================================

1. Symptom
==========

The axi_clk tree holds 204 registers and the clk tree 14,802, so the two
trees came out far apart. After the tree builder alone the mean register
arrivals were:

==========  ==========  ==========
Clock       SS (ps)     FF (ps)
==========  ==========  ==========
clk         477.0       271.7
axi_clk     194.2       118.2
==========  ==========  ==========

The 150 ps gap at FF falls on every transfer between the domains as hold.
The clock stage therefore puts a chain of BUFx4 cells between the axi_clk
port and its tree root, walking north from the port, and adds stages until
the FF means agree within 5 ps.

2. Runs that failed
===================

The first chain run reported a mean of 2.6 us after one stage:

.. code-block:: text

   cts: axi_clk delayed by 1 buffers, mean arrival at FF 2599373.4 ps against clk 271.7 ps

insert_buffer appends a number to the name that it is given
(``axi_clock_delay_017275``), and the script placed each stage by a number
parsed from its name, so the stage went far outside the die. The chain is
now kept as a list of the instances that insert_buffer leaves on the port
net.

The second run then added 102 stages (1,785.8 ps at FF). Its first stage
mostly relieved the port's own driving cell and measured under 2 ps, so the
gap was closed at that rate. A third run closed four fifths of the gap at
8 ps a stage at least and overshot by 50 ps (16 stages, 322.3 ps). The
chain now closes half the remaining gap each round at the rate measured in
the round before.

3. Result
=========

Run cts_first, 12 stages:

.. code-block:: text

   cts: axi_clk delayed by 12 buffers, mean arrival at FF 267.4 ps against clk 271.7 ps

==========  ==========  ==========
Clock       SS (ps)     FF (ps)
==========  ==========  ==========
clk         477.0       271.7
axi_clk     456.4       267.5
==========  ==========  ==========

At SS the chain leaves axi_clk 21 ps early, which the setup slack of the
axi_clk paths covers (+552.9 ps at placement).

4. Macro branch
===============

The SRAM clock pins are taken off the clk net before the tree and each
driven by a BUFx4 of its own, hung on the tree net that puts the pin 60 ps
ahead of the register mean at SS. Every pin landed within 4 ps of the
target, which gives a lead of 31.8 to 45.8 ps at FF
(``reports/cts_insertion.txt``).

The tree builder's dummy loads stopped the first run (``CTS-0118 No
phyiscal master cell found for dummy cell INVx6_ASAP7_75t_SL``), so the
tree is built with -dont_use_dummy_load.
