==========================================
Scan: the constant net named after a port
==========================================

1. Symptom
==========

The placed netlist tied scan_out[0] to the constant 0 of the macros'
unused inputs. The RTL ties every scan_out bit low, synthesis names the one
constant-0 net after the first port on it, and scan stitching moves the
port to the end of its chain but leaves the net with the port's name:

.. code-block:: text

   TIELOx1_ASAP7_75t_L _136814_ (.L(scan_out[0]));
       .wd_in({scan_out[0],
       scan_out[0],

write_verilog joins a net to the port of the same name, so the written
netlist shorted the chain's last flop to the tie cell.

2. Fix
======

After stitching, flow/scan.py renames every net that bears a port's name
but is not that port's net. A net on a tie cell becomes ``constant_low_N``
or ``constant_high_N``. The placed netlist then reads:

.. code-block:: text

   TIELOx1_ASAP7_75t_L _136814_ (.L(constant_low_0));
       .Y(scan_out[0]));

Placement is unchanged (+105.2 ps, 81,459 cells).
