.. ======================================================================
.. hold-margins.rst
.. Hold margins before routing, and the scan_en slew they exposed
.. ======================================================================

============
hold-margins
============

Run clock-closure still held 6,906 hold buffers. Its eco stage showed that
extraction moves shift-mode hold by up to 25 ps either way after the
repairs on the global routes (-15.5 ps at FF before the stage), so the
margins of those earlier repairs bought little: the functional repairs
aimed 15 ps past the requirement and the shift-mode repair 10 ps, and each
padded thousands of scan hops that would have met hold after routing.

Three layouts were built from placement with the margins moved to the
routed repair, which already repairs both modes with 5 ps:

- hold4: 5 ps functional and 0 ps shift-mode margin before routing.
  4,716 hold buffers, sign-off slack passed, but electrical failed::

      fail slew/func/SS: 548 pins over; worst u_stream_reader2.word[482]$_DFFE_PP_/SE
           0.3926 ns (at most 0.32)

  The leaf buffers of the scan_en tree were gone, and one BUFx8 drove 161
  SE pins. Setup repair on the global routes had taken out 9 buffers, and
  no slew repair followed it.
- hold5: the same, with every hold repair padding only endpoints that
  miss. 4,206 hold buffers, 406 SE pins still over the slew limit.
- hold6: as hold5, with slew and capacitance repaired once more after the
  last setup repair on the global routes. 4,201 hold buffers, and sign-off
  passed slack (36 of 36), electrical (13 of 13) and clocks (16 of 16).

The eco stage of hold6::

    ECO shift before fast: setup 958.6 ps, hold -15.1 ps
    ECO: 1095 new cells
    ECO shift after fast: setup 958.6 ps, hold 5.0 ps
    ECO func after slow: setup 63.7 ps, hold 45.3 ps

The changes of hold6 entered the flow. The table below compares the three
runs with clock-closure.

==================  =============  ======  ======  ======
Figure              clock-closure  hold4   hold5   hold6
==================  =============  ======  ======  ======
hold buffers        6,906          4,716   4,206   4,201
placed              39,133         36,857  36,370  36,418
SE slew over limit  0              548     406     0
==================  =============  ======  ======  ======
