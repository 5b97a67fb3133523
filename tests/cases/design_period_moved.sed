# Move the core clock of a design description to 700 ps, away from its constraints
0,/"period_ns": [0-9.]*/s//"period_ns": 0.700/
