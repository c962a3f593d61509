VERSION 5.8 ;
DESIGN bpr_top ;
END DESIGN
