#!/usr/bin/env python3
"""Grid with one strap over its current limit."""

import argparse
import os

# TopMetal1 carries 15 mA per um, so a 3 um strap holds 45 mA and 50 mA is over by 11%
STRAP_MA = 50.0

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overloaded_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_3000_3000_3_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 450 450 420  + ROWCOL 3 3  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -50000 ) ( 1500 50000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 20000 ) via5_6_3000_3000_3_3_840_840 ;
END SPECIALNETS
END DESIGN
"""

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for grid.def and ir/VDD.current.csv")
    args = parser.parse_args()

    # Write the layout of one strap, one cross strap and their via
    os.makedirs(os.path.join(args.out, "ir"), exist_ok=True)
    with open(os.path.join(args.out, "grid.def"), "w") as handle:
        handle.write(DEF)

    # Write currents with the strap above its limit and the rest well below
    rows = [
        ("TopMetal1", 50.0, 20.0, "TopMetal1", 50.0, 60.0, STRAP_MA / 1000),
        ("TopMetal1", 50.0, 60.0, "TopMetal1", 50.0, 100.0, 0.010),
        ("Metal5", 50.0, 20.0, "TopMetal1", 50.0, 20.0, 0.002),
        ("Metal5", 10.0, 20.0, "Metal5", 50.0, 20.0, 0.001),
    ]
    with open(os.path.join(args.out, "ir", "VDD.current.csv"), "w") as handle:
        handle.write(HEADER)
        for row in rows:
            handle.write(",".join(f"{value:.4f}" if isinstance(value, float) and index < 6 else
                                  (f"{value:.3e}" if isinstance(value, float) else value)
                                  for index, value in enumerate(row)) + "\n")
    print(f"overloaded strap: wrote {args.out}/grid.def and ir/VDD.current.csv, "
          f"TopMetal1 at {STRAP_MA:.0f} mA on 3 um")


if __name__ == "__main__":
    main()
