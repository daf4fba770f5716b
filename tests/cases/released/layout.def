VERSION 5.8 ;
DESIGN released_case ;
END DESIGN
