VERSION 5.8 ;
DESIGN banyoles_twc ;
END DESIGN
