VERSION 5.8 ;
