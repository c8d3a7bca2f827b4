Run 4: slices held over their basis banks
=========================================

The placer spread slices 1 and 3 across the whole die width (registers of
``g_slice[1]`` from x = 772 to 3749 um) and put the energy unit and formatter
1.4 mm east of the event pins. The congestion map showed the spine channels
and the spine ends over capacity in the vertical direction. Inclusive regions
that held only the slices' registers emptied the bands, because the placer
keeps every cell that is not a member out of a region.

The flat netlist is now shared out to units by the logic cone in front of
each unit's registers (0.197 mm2 for each slice, 0.379 mm2 for the energy
unit), and each slice's whole cone is held over its basis banks during
global placement only. The map banks moved to the two north corners, which
leaves the north centre to the energy unit, the formatter and BIST.

The probe at global route then read -3.06 ns WNS and -131 ns TNS with 8,917
gcell edges over their adjusted capacity, most of them in the spine
channels, which run 5 resized.
