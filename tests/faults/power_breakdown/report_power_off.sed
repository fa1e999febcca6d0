# Sign-off's power figure 8% above the breakdown's total
0,/"power_mw": [0-9.]*/s//"power_mw": 140.0/
