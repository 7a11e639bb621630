"""Writes the bond pad's timing views, which the kit does not ship: one input pin, no function and no arcs."""
import pathlib
import sys

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

for corner, (volts, degrees) in CORNERS.items():
    text = f"""/* Written by flow/chip/bondpad_views.py. */
library (bondpad_70x70_{corner}) {{
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    pulling_resistance_unit : "1kohm";
    leakage_power_unit : "1nW";
    capacitive_load_unit (1, pf);
    nom_process : 1.0;
    nom_voltage : {volts};
    nom_temperature : {degrees};
    operating_conditions (bondpad_{corner}) {{
        process : 1.0;
        voltage : {volts};
        temperature : {degrees};
    }}
    default_operating_conditions : bondpad_{corner};
    cell (bondpad_70x70) {{
        area : 4900.0;
        dont_use : true;
        dont_touch : true;
        pin (pad) {{
            direction : input;
            capacitance : 0.0;
        }}
    }}
}}
"""
    (folder / f"bondpad_70x70_{corner}.lib").write_text(text)

print(f"bond pad views in {folder}")
