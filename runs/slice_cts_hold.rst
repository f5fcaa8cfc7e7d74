===============================================
Slice clock tree: hold repair that cost setup
===============================================

The first clock-tree run of the slice (slice-c1) met every register-to-register
path, but 64 input-port paths failed setup by up to 106 ps. The worst path ran
from ``in_data[45]`` through two hold buffers to its port register:

::

   590.0 1057.7 v input external delay
         1163.7 v hold5233/Y (HB4xp67_ASAP7_75t_R)     103.2
         1199.5 v input4663/Y (BUFx2_ASAP7_75t_L)        35.8
         1365.2 v hold5234/Y (HB4xp67_ASAP7_75t_R)     165.7
                                                   -106.1   slack (VIOLATED)

The hold repair had been run with ``-allow_setup_violations``, so it padded the
input ports for the fast corner and spent 270 ps of setup at the slow corner.
The second run (slice-c2) repairs setup, then hold without that switch, then
setup again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - slice-c1
     - -106.1
     - -4,893.6
     - +14.9
   * - slice-c2
     - +15.1
     - 0
     - -9.6

The hold misses left in slice-c2 are again on input-port paths (``in_data``
to the ingress port registers, at the fast corner). Their cause was not traced
in this run. The route stage repairs hold once more with a 20 ps margin.
