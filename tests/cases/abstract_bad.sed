# an abstract with comp_tdata[0] drawn 72 um inside the north edge and an obstruction on TopMetal2
/^  PIN comp_tdata\[0\]$/,/^  END comp_tdata\[0\]$/s/RECT  \(.*\) 1072\.8 \(.*\) 1073\.52 ;/RECT  \1 1000.8 \2 1001.52 ;/
/^  OBS$/a\    LAYER TopMetal2 ;\n     RECT  0 0 4282.56 1073.52 ;
