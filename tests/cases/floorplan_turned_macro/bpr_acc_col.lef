VERSION 5.8 ;
MACRO bpr_acc_col
  CLASS BLOCK ;
  SIZE 800.64 BY 332.64 ;
END bpr_acc_col
END LIBRARY
