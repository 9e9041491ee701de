MACRO case_part
  SIZE 20 BY 20 ;
END case_part
