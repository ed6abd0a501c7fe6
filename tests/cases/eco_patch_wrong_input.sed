# Moves the first input of the patch to the net of its second: a wrong connection that the check of the
# patch must find
1,/^\(new\|spare\) /{/^\(new\|spare\) /s/{A {\([^}]*\)}} {B {\([^}]*\)}}/{A {\2}} {B {\2}}/}
