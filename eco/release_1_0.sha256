0c02d953809092ee050e9d1fa2d361666b754d3a2ec57b0c0ac482325200bf98  build/layout/eco/flow_tracker.v
6ae79abff62979963636670576c8ace98303a7f9971a357fcf7384593fe906b4  build/layout/eco/flow_tracker.def
