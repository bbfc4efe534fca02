{
  "about": "Registers whose readers the ECO rewires instead of copying their cones: release 1.0's subtractors read black_level, and release 1.1's read the kept nets even_black and odd_black (the level picked for the beat's even and odd sites), which eco/rtl.patch marks keep. Read by eco/patch.py.",
  "leaf": "^u_ingest/u_config/black_level\\[(\\d+)\\]\\$",
  "keys": ["0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13"],
  "cuts": ["u_ingest/even_black[{}]", "u_ingest/odd_black[{}]"]
}
